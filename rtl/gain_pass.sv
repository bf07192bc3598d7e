// Gain pass between dwells. It walks every tile's addresses below 16R, one a cycle, reads the
// record, looks up both pattern gains by the record's indices and writes
// g = (((amplitude * tx) >> 12) * rx) >> 16 into bits 15:0 of the gain memory word. Each multiply
// is split into 4-bit slices of the pattern gain over two stages, and the unit runs on its own
// gated clock, which is open only while the pass runs.
module gain_pass (
  input  logic            clk,
  input  logic            srst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic [4:0]      active_rings,
  output logic            busy,

  output logic [3:0]      record_read,
  output logic [8:0]      record_address,
  input  logic [3:0][27:0] record_fields,

  output logic            pattern_read,
  output logic [7:0]      tx_address,
  output logic [7:0]      rx_address,
  input  logic [15:0]     tx_data,
  input  logic [15:0]     rx_data,

  output logic [3:0]      gain_write,
  output logic [8:0]      gain_address,
  output logic [15:0]     gain_value
);

  // Stages after the read address: request register (1), macro (2), read flop (3), field
  // register (4), pattern request (5), pattern macro (6), pattern read flop (7), then the
  // two multiplies (8 to 11). Stage 11 is the write request.
  localparam int FIELD_STAGE = 4;
  localparam int PATTERN_STAGE = 7;
  localparam int WRITE_STAGE = 11;

  logic                  pass_clk;
  logic                  gate_enable;

  logic                  reading;
  logic [1:0]            read_tile;
  logic                  last_address;
  logic [WRITE_STAGE:1]  stage_valid;
  logic [2:0][1:0]       tile_pipe;

  logic [27:0]           selected_fields;
  logic [PATTERN_STAGE-FIELD_STAGE:0][11:0] amplitude_pipe;

  logic [3:0][15:0]      tx_partial;
  logic [15:0]           rx_first;
  logic [15:0]           inner;
  logic [15:0]           rx_second;
  logic [3:0][19:0]      rx_partial;
  // Only the bits above each product's shift are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]           tx_sum;
  logic [31:0]           rx_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]            write_tile;
  logic                  last_write;

  // clock gate
  assign gate_enable = start || busy || !srst_n;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  assign busy = reading || (|stage_valid);

  // read addresses
  assign last_address = record_address == {active_rings, 4'hF};

  always_ff @(posedge pass_clk) begin
    if (!srst_n) begin
      reading <= 1'b0;
      read_tile <= '0;
      record_address <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_tile <= '0;
      record_address <= '0;
    end else if (reading) begin
      if (last_address) begin
        record_address <= '0;
        read_tile <= read_tile + 2'd1;
        reading <= read_tile != 2'd3;
      end else begin
        record_address <= record_address + 9'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      record_read[k] = reading && (read_tile == 2'(k));
    end
  end

  // stage valids and tile
  always_ff @(posedge pass_clk) begin
    if (!srst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:1], reading};
    end
  end

  always_ff @(posedge pass_clk) begin
    tile_pipe[0] <= read_tile;
    tile_pipe[1] <= tile_pipe[0];
    tile_pipe[2] <= tile_pipe[1];
  end

  // record fields and pattern lookup
  always_comb begin
    case (tile_pipe[2])
      2'd0: selected_fields = record_fields[0];
      2'd1: selected_fields = record_fields[1];
      2'd2: selected_fields = record_fields[2];
      default: selected_fields = record_fields[3];
    endcase
  end

  always_ff @(posedge pass_clk) begin
    amplitude_pipe[0] <= selected_fields[11:0];
    tx_address <= selected_fields[19:12];
    rx_address <= selected_fields[27:20];
    for (int i = 1; i <= PATTERN_STAGE - FIELD_STAGE; i++) begin
      amplitude_pipe[i] <= amplitude_pipe[i-1];
    end
  end

  assign pattern_read = stage_valid[FIELD_STAGE];

  // amplitude times transmit gain
  always_ff @(posedge pass_clk) begin
    for (int i = 0; i < 4; i++) begin
      tx_partial[i] <= amplitude_pipe[PATTERN_STAGE-FIELD_STAGE] * tx_data[4*i +: 4];
    end
    rx_first <= rx_data;
  end

  assign tx_sum = {12'h000, tx_partial[0]}
                + {8'h00, tx_partial[1], 4'h0}
                + {4'h0, tx_partial[2], 8'h00}
                + {tx_partial[3], 12'h000};

  always_ff @(posedge pass_clk) begin
    inner <= tx_sum[27:12];
    rx_second <= rx_first;
  end

  // times receive gain
  always_ff @(posedge pass_clk) begin
    for (int i = 0; i < 4; i++) begin
      rx_partial[i] <= inner * rx_second[4*i +: 4];
    end
  end

  assign rx_sum = {12'h000, rx_partial[0]}
                + {8'h00, rx_partial[1], 4'h0}
                + {4'h0, rx_partial[2], 8'h00}
                + {rx_partial[3], 12'h000};

  always_ff @(posedge pass_clk) begin
    gain_value <= rx_sum[31:16];
  end

  // write addresses follow the read order, so a second counter replaces a delay line
  assign last_write = gain_address == {active_rings, 4'hF};

  always_ff @(posedge pass_clk) begin
    if (!srst_n) begin
      write_tile <= '0;
      gain_address <= '0;
    end else if (start) begin
      write_tile <= '0;
      gain_address <= '0;
    end else if (stage_valid[WRITE_STAGE]) begin
      if (last_write) begin
        gain_address <= '0;
        write_tile <= write_tile + 2'd1;
      end else begin
        gain_address <= gain_address + 9'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gain_write[k] = stage_valid[WRITE_STAGE] && (write_tile == 2'(k));
    end
  end

endmodule
