// Run control. A run command makes the pending header active and hands every tile memory and
// both pattern tables to the gain pass. Once the pass has drained, the sweep starts a ring every
// 16 cycles while the output FIFO has a credit, and each feeder gives its memories back after its
// last read. Tile 0 gets the pulse broadcast with its first patch and a zero running sum
// TILE_DEPTH cycles after its last one.
module sequencer
  import clutter_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,

  input  logic        run_start,
  input  logic [47:0] pending_velocity,
  input  logic [19:0] pending_first_pulse,
  input  logic [4:0]  pending_rings,
  input  logic [15:0] pending_groups,
  output logic [4:0]  active_rings,

  input  logic        pass_busy,
  output logic        pass_owns,
  output logic [3:0]  feeder_owns,

  output logic        ring_start,
  output logic [4:0]  ring_index,
  output logic        sweep_pending,
  input  logic [3:0]  feeder_idle,
  input  logic        first_tile_last,

  input  logic        fifo_write,
  input  logic        fifo_pop,

  output logic [47:0] west_velocity,
  output logic [PULSE_BITS-1:0] west_pulse,
  output logic        west_sum_valid,

  output logic        run_idle,
  output logic        run_active,
  output logic        pass_active
);

  // Cycles from ring_start to the first patch on feeder 0's feed pins: the feeder address
  // register, the request register, the macro, the read-data flop and the feed register.
  localparam int FEED_DELAY = 5;
  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PASS,
    STATE_SWEEP,
    STATE_DRAIN
  } state_t;

  state_t          state;
  logic            active_clk;
  logic            active_load;
  logic [19:0]     active_first_pulse;
  logic [15:0]     active_groups;

  logic [4:0]      ring_count;
  logic [15:0]     group_count;
  logic [PULSE_BITS-1:0] group_pulse;
  logic [PULSE_BITS-1:0] ring_pulse;
  logic [3:0]      spacing;
  logic [2:0]      credits_used;
  logic [2:0]      rings_unrounded;
  logic            start_next;
  logic            last_ring;
  logic            last_group;
  logic [FEED_DELAY-2:0] start_history;
  logic [TILE_DEPTH-1:0] sum_delay;

  // active header
  assign active_load = run_start || !srst_n;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(active_load),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!srst_n) begin
      west_velocity <= '0;
      active_first_pulse <= '0;
      active_rings <= '0;
      active_groups <= '0;
    end else begin
      west_velocity <= pending_velocity;
      active_first_pulse <= pending_first_pulse;
      active_rings <= pending_rings;
      active_groups <= pending_groups;
    end
  end

  // ring start decision
  assign last_ring = ring_count == active_rings;
  assign last_group = group_count == active_groups;
  assign start_next = (state == STATE_SWEEP) && (spacing == 4'd0) && (credits_used != 3'(FIFO_DEPTH));

  // run state and memory owners
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= STATE_IDLE;
      pass_owns <= 1'b0;
      feeder_owns <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (run_start) begin
            state <= STATE_PASS;
            pass_owns <= 1'b1;
          end
        end
        // The pass raises busy at the edge that enters this state, so its first cycle already
        // sees it high.
        STATE_PASS: begin
          if (!pass_busy) begin
            state <= STATE_SWEEP;
            pass_owns <= 1'b0;
            feeder_owns <= '1;
          end
        end
        STATE_SWEEP: begin
          if (start_next && last_ring && last_group) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          feeder_owns <= feeder_owns & ~feeder_idle;
          if ((feeder_owns == '0) && (rings_unrounded == '0)) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ring and group counters
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ring_count <= '0;
      group_count <= '0;
      group_pulse <= '0;
    end else if (state == STATE_PASS) begin
      ring_count <= '0;
      group_count <= '0;
      group_pulse <= active_first_pulse;
    end else if (start_next) begin
      if (last_ring) begin
        ring_count <= '0;
        group_count <= group_count + 16'd1;
        group_pulse <= group_pulse + PULSE_BITS'(LANES);
      end else begin
        ring_count <= ring_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ring_start <= 1'b0;
      spacing <= '0;
    end else begin
      ring_start <= start_next;
      if (start_next) begin
        spacing <= 4'(PATCHES_PER_TILE_RING - 1);
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_next) begin
      ring_index <= ring_count;
      ring_pulse <= group_pulse;
    end
  end

  assign sweep_pending = (state == STATE_SWEEP) || ring_start;

  // credits and rings in flight
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      credits_used <= '0;
      rings_unrounded <= '0;
    end else begin
      credits_used <= credits_used + 3'(start_next) - 3'(fifo_pop);
      rings_unrounded <= rings_unrounded + 3'(start_next) - 3'(fifo_write);
    end
  end

  // broadcast into tile 0
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[FEED_DELAY-3:0], ring_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      west_pulse <= '0;
    end else if (start_history[FEED_DELAY-2]) begin
      west_pulse <= ring_pulse;
    end
  end

  // zero sum into tile 0
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sum_delay <= '0;
    end else begin
      sum_delay <= {sum_delay[TILE_DEPTH-2:0], first_tile_last};
    end
  end

  assign west_sum_valid = sum_delay[TILE_DEPTH-1];

  // status
  assign run_idle = state == STATE_IDLE;

  // The status bits are read on ring_clk through a synchronizer, so they leave from flops.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      run_active <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      run_active <= (state == STATE_SWEEP) || (state == STATE_DRAIN);
      pass_active <= state == STATE_PASS;
    end
  end

endmodule
