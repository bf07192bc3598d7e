// Load stream decoder. Each word is taken into one head register and retired when its target
// allows: a memory write when no one else owns that memory, a run command when the core is idle
// and the control set is applied. load_ready comes from a register that predicts whether the next
// head will wait, so it falls right behind a word that has to wait. Header words go to the pending
// copy, and memory writes leave through one registered write bus.
module loader (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        scan_en,

  input  logic        load_valid,
  input  logic [63:0] load_data,
  output logic        load_ready,

  input  logic [3:0]  tile_owned,
  input  logic        pattern_owned,
  input  logic        run_idle,
  input  logic        ring_down_core,
  input  logic        control_applied,
  output logic        run_start,

  output logic [47:0] pending_velocity,
  output logic [19:0] pending_first_pulse,
  output logic [4:0]  pending_rings,
  output logic [15:0] pending_groups,
  output logic        header_pending,

  output logic [3:0]  write_record,
  output logic [3:0]  write_phase,
  output logic        write_tx,
  output logic        write_rx,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  localparam logic [3:0] OP_RECORD = 4'd1;
  localparam logic [3:0] OP_PHASE = 4'd2;
  localparam logic [3:0] OP_TX_PATTERN = 4'd3;
  localparam logic [3:0] OP_RX_PATTERN = 4'd4;
  localparam logic [3:0] OP_HEADER = 4'd5;
  localparam logic [3:0] OP_RUN = 4'd6;

  typedef enum logic [1:0] {
    MODE_COMMAND,
    MODE_DATA,
    MODE_HEADER
  } mode_t;

  logic        srst_previous;
  logic        reset_begins;
  logic        flushing;
  logic        space_reg;
  logic        head_valid;
  logic [63:0] head_word;
  logic        push;
  logic        pop;
  logic        next_head_valid;
  logic        head_stays;
  logic        run_ok;

  mode_t       mode;
  mode_t       mode_next;
  logic        header_second_next;
  logic [3:0]  next_target_op;
  logic [1:0]  next_target_tile;
  logic        next_target_owned;
  logic        run_blocked;
  logic        head_blocks;
  logic        word_blocks;
  logic        space_next;
  (* keep *) logic space_idle;
  (* keep *) logic space_taken;
  logic [3:0]  target_op;
  logic [1:0]  target_tile;
  logic [8:0]  address;
  logic [9:0]  remaining;
  logic        header_second;

  logic [3:0]  head_op;
  logic        target_free;
  logic        run_allowed;
  logic        retire;
  logic        data_retire;
  logic        command_retire;
  logic        header_retire;
  logic        velocity_load;
  logic        dwell_load;
  logic        velocity_clk;
  logic        dwell_clk;

  // input side
  assign load_ready = space_reg && core_ready && core_rst_n;
  assign push = load_valid && load_ready && !flushing;
  assign pop = head_valid && retire;

  // A burst cut by reset is taken and dropped until the source idles. The flag is armed when the
  // reset begins with load_valid high, and any idle cycle clears it, also one during the reset,
  // so a source that waits for load_ready with valid low loses nothing.
  always_ff @(posedge clk) begin
    srst_previous <= srst_n;
  end

  assign reset_begins = !srst_n && srst_previous;

  always_ff @(posedge clk) begin
    if (!load_valid) begin
      flushing <= 1'b0;
    end else if (reset_begins) begin
      flushing <= 1'b1;
    end
  end

  // head register
  assign next_head_valid = push || (head_valid && !pop);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid <= 1'b0;
      space_reg <= 1'b1;
      run_ok <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      space_reg <= space_next;
      run_ok <= run_allowed && !run_start;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      head_word <= load_data;
    end
  end

  // head decode
  assign head_op = head_word[63:60];

  always_comb begin
    case (target_op)
      OP_RECORD,
      OP_PHASE: target_free = !tile_owned[target_tile];
      default: target_free = !pattern_owned;
    endcase
  end

  assign run_allowed = run_idle && !ring_down_core && control_applied;

  // A run command acts on the registered run_ok, one cycle behind its inputs, so that the ready
  // prediction below is exact.
  always_comb begin
    case (mode)
      MODE_DATA: retire = target_free;
      MODE_HEADER: retire = 1'b1;
      default: retire = (head_op != OP_RUN) || run_ok;
    endcase
  end

  assign data_retire = pop && (mode == MODE_DATA);
  assign header_retire = pop && (mode == MODE_HEADER);
  assign command_retire = pop && (mode == MODE_COMMAND);
  assign run_start = command_retire && (head_op == OP_RUN);

  // Owners change to owned only on a run start, so owners now plus run_start bound next cycle's
  // owners from above, and a word predicted free is free.
  assign next_target_op = command_retire ? head_op : target_op;
  assign next_target_tile = command_retire ? head_word[57:56] : target_tile;

  always_comb begin
    case (next_target_op)
      OP_RECORD,
      OP_PHASE: next_target_owned = tile_owned[next_target_tile];
      default: next_target_owned = pattern_owned;
    endcase
  end

  // The load port arrives late in the cycle, so the prediction is formed for both next heads
  // from registers, and push and the new word's command field only select between them.
  assign run_blocked = !(run_allowed && !run_start);

  always_comb begin
    case (mode_next)
      MODE_DATA: begin
        head_blocks = next_target_owned || run_start;
        word_blocks = next_target_owned || run_start;
      end
      MODE_HEADER: begin
        head_blocks = 1'b0;
        word_blocks = 1'b0;
      end
      default: begin
        head_blocks = (head_op == OP_RUN) && run_blocked;
        word_blocks = (load_data[63:60] == OP_RUN) && run_blocked;
      end
    endcase
  end

  assign head_stays = head_valid && !pop;

  // push fans out to the 64 enables of the head register, and its buffer tree took most of the
  // load port's budget on the way to space_reg. The prediction therefore selects on load_valid
  // last, and the two kept wires stop synthesis from folding it back behind push.
  assign space_idle = !(head_stays && head_blocks);
  assign space_taken = (load_ready && !flushing) ? !word_blocks : space_idle;
  assign space_next = load_valid ? space_taken : space_idle;

  // command state
  always_comb begin
    mode_next = mode;
    header_second_next = header_second;
    if (command_retire) begin
      header_second_next = 1'b0;
      case (head_op)
        OP_RECORD,
        OP_PHASE,
        OP_TX_PATTERN,
        OP_RX_PATTERN: begin
          if (head_word[9:0] != 10'd0) begin
            mode_next = MODE_DATA;
          end
        end
        OP_HEADER: mode_next = MODE_HEADER;
        default: mode_next = MODE_COMMAND;
      endcase
    end else if (data_retire) begin
      if (remaining == 10'd1) begin
        mode_next = MODE_COMMAND;
      end
    end else if (header_retire) begin
      header_second_next = 1'b1;
      if (header_second) begin
        mode_next = MODE_COMMAND;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mode <= MODE_COMMAND;
      header_second <= 1'b0;
    end else begin
      mode <= mode_next;
      header_second <= header_second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (command_retire) begin
      target_op <= head_op;
      target_tile <= head_word[57:56];
      address <= head_word[40:32];
      remaining <= head_word[9:0];
    end else if (data_retire) begin
      address <= address + 9'd1;
      remaining <= remaining - 10'd1;
    end
  end

  // write bus
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_record <= '0;
      write_phase <= '0;
      write_tx <= 1'b0;
      write_rx <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_record[k] <= data_retire && (target_op == OP_RECORD) && (target_tile == 2'(k));
        write_phase[k] <= data_retire && (target_op == OP_PHASE) && (target_tile == 2'(k));
      end
      write_tx <= data_retire && (target_op == OP_TX_PATTERN);
      write_rx <= data_retire && (target_op == OP_RX_PATTERN);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address;
    write_data <= head_word;
  end

  // pending header
  assign velocity_load = (header_retire && !header_second) || !srst_n;
  assign dwell_load = (header_retire && header_second) || !srst_n;

  clock_gate u_velocity_gate (
    .clk(clk),
    .enable(velocity_load),
    .test_enable(scan_en),
    .gated_clk(velocity_clk)
  );

  clock_gate u_dwell_gate (
    .clk(clk),
    .enable(dwell_load),
    .test_enable(scan_en),
    .gated_clk(dwell_clk)
  );

  always_ff @(posedge velocity_clk) begin
    if (!srst_n) begin
      pending_velocity <= '0;
    end else begin
      pending_velocity <= head_word[47:0];
    end
  end

  always_ff @(posedge dwell_clk) begin
    if (!srst_n) begin
      pending_first_pulse <= '0;
      pending_rings <= '0;
      pending_groups <= '0;
    end else begin
      pending_first_pulse <= head_word[19:0];
      pending_rings <= head_word[28:24];
      pending_groups <= head_word[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      header_pending <= 1'b0;
    end else if (header_retire && header_second) begin
      header_pending <= 1'b1;
    end else if (run_start) begin
      header_pending <= 1'b0;
    end
  end

endmodule
