// Four-state reset check of clutter_gen: no control output may be unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;
  localparam real RESET_START_NS = 20.0;
  localparam int  IDLE_CYCLES = 300;
  localparam int  TAIL_CYCLES = 100;
  localparam int  WAIT_LIMIT = 2000;
  localparam int  CONTROLS = 5;
  localparam int  REPORT_LIMIT = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        scan_en = 1'bx;
  logic        scan_mode = 1'bx;
  logic [4:0]  scan_in = 'x;
  logic [4:0]  scan_out;
  logic        load_valid = 1'bx;
  logic [63:0] load_data = 'x;
  logic        load_ready;
  logic        ring_in_valid = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        out_valid;
  logic [95:0] out_data;
  logic        out_ready = 1'bx;

  clutter_gen dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_ready(load_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  // Clocks
  // ring_clk starts 13 ns late, so its edges do not line up with clk edges.
  always #(CLK_PERIOD_NS / 2) clk = !clk;

  initial begin
    #13;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2);
    end
  end

  // Monitor
  string control_name [CONTROLS] = '{"load_ready", "out_valid", "ring_in_ready", "ring_out_valid", "scan_out"};
  int    control_unknown [CONTROLS];
  int    clk_edges = 0;
  int    ring_edges = 0;
  int    out_data_judged = 0;
  int    out_data_idle = 0;
  int    ring_data_judged = 0;
  int    ring_data_idle = 0;
  int    ring_bytes = 0;
  int    words_taken = 0;
  int    failures = 0;
  bit    released = 1'b0;
  real   release_ns = 0.0;

  function automatic bit control_bad(int index);
    case (index)
      0: return $isunknown(load_ready);
      1: return $isunknown(out_valid);
      2: return $isunknown(ring_in_ready);
      3: return $isunknown(ring_out_valid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample(input string clock);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_bad(index)) begin
        control_unknown[index]++;
        if (control_unknown[index] <= REPORT_LIMIT) begin
          $display("FOUR_STATE %s unknown at the %s edge at %0.3f ns", control_name[index], clock, $realtime);
        end
      end
    end
    if ($isunknown(out_data) && out_valid === 1'b1) begin
      out_data_judged++;
      $display("FOUR_STATE out_data %h unknown with out_valid high at %0.3f ns", out_data, $realtime);
    end else if ($isunknown(out_data)) begin
      out_data_idle++;
    end
    if ($isunknown(ring_out_data) && ring_out_valid === 1'b1) begin
      ring_data_judged++;
      $display("FOUR_STATE ring_out_data %h unknown with ring_out_valid high at %0.3f ns", ring_out_data, $realtime);
    end else if ($isunknown(ring_out_data)) begin
      ring_data_idle++;
    end
  endtask

  always @(posedge clk) begin
    if (released) begin
      clk_edges++;
      sample("clk");
    end
  end

  always @(posedge ring_clk) begin
    if (released) begin
      ring_edges++;
      sample("ring_clk");
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        $display("FOUR_STATE ring_out byte %0d: %h at %0.3f ns", ring_bytes, ring_out_data, $realtime);
      end
    end
  end

  // Stimulus
  // Data inputs go unknown whenever their valid is low.
  task automatic send_word(input logic [63:0] word);
    int waited = 0;
    bit taken = 1'b0;
    load_valid = 1'b1;
    load_data = word;
    while (!taken && waited < WAIT_LIMIT) begin
      #1;
      taken = load_ready === 1'b1;
      @(negedge clk);
      waited++;
    end
    if (!taken) begin
      $display("FOUR_STATE load word %h not taken in %0d cycles", word, WAIT_LIMIT);
      failures++;
    end else begin
      words_taken++;
    end
    load_valid = 1'b0;
    load_data = 'x;
  endtask

  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command);
    logic [7:0] frame [3];
    int waited = 0;
    frame = '{hop, command, 8'h00};
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    foreach (frame[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (2) @(negedge ring_clk);
  endtask

  initial begin
    // Reset from an unknown start
    #(RESET_START_NS - 1.0);
    $display("FOUR_STATE before reset: load_ready %b out_valid %b ring_in_ready %b ring_out_valid %b scan_out %b",
             load_ready, out_valid, ring_in_ready, ring_out_valid, scan_out);
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    load_valid = 1'b0;
    ring_in_valid = 1'b0;
    out_ready = 1'b1;
    #RESET_NS;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    release_ns = $realtime;

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // A few load words: tx pattern, phase, record, header and a no-op
    send_word({4'd3, 2'd0, 2'd0, 15'd0, 9'd0, 22'd0, 10'd2});
    send_word(64'h0000_0000_0000_8000);
    send_word(64'h0000_0000_0000_4000);
    send_word({4'd2, 2'd0, 2'd1, 15'd0, 9'd5, 22'd0, 10'd1});
    send_word(64'h0000_0000_0000_1234);
    send_word({4'd1, 2'd0, 2'd2, 15'd0, 9'd16, 22'd0, 10'd1});
    send_word(64'h0203_8000_0402_0100);
    send_word({4'd5, 60'd0});
    send_word(64'h0000_0123_4567_89ab);
    send_word(64'h0000_0010_0200_3004);
    send_word(64'd0);

    // Ring reads of the top's STATUS and tile 2's ID
    send_frame(8'd0, 8'h02);
    send_frame(8'd3, 8'h00);

    repeat (TAIL_CYCLES) @(negedge clk);

    // Verdict
    $display("FOUR_STATE reset: rst_n and ring_rst_n low together for %0.1f ns", RESET_NS);
    $display("FOUR_STATE checked %0d clk edges and %0d ring_clk edges from the reset release at %0.3f ns to %0.3f ns",
             clk_edges, ring_edges, release_ns, $realtime);
    $display("FOUR_STATE %0d load words taken, %0d ring bytes returned", words_taken, ring_bytes);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("FOUR_STATE control %s: %0d unknown samples", control_name[index], control_unknown[index]);
      failures += control_unknown[index];
    end
    $display("FOUR_STATE data out_data: %0d unknown with out_valid high, %0d with it low (not judged)",
             out_data_judged, out_data_idle);
    $display("FOUR_STATE data ring_out_data: %0d unknown with ring_out_valid high, %0d with it low (not judged)",
             ring_data_judged, ring_data_idle);
    failures += out_data_judged + ring_data_judged;
    if (ring_bytes == 0) begin
      $display("FOUR_STATE no ring byte came back");
      failures++;
    end
    if (failures == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL: %0d unknown samples or stalls", failures);
    end
    $finish;
  end

endmodule
