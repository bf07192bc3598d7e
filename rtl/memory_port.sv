// Request register stage and read-data flop beside one SRAM macro
module memory_port #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                    clk,
  input  logic                    srst_n,

  input  logic                    pass_owns,
  input  logic                    feeder_owns,

  input  logic                    loader_write,
  input  logic [ADDRESS_BITS-1:0] loader_address,
  input  logic [DATA_BITS-1:0]    loader_data,
  input  logic [DATA_BITS-1:0]    loader_mask,

  input  logic                    pass_enable,
  input  logic                    pass_write,
  input  logic [ADDRESS_BITS-1:0] pass_address,
  input  logic [DATA_BITS-1:0]    pass_data,
  input  logic [DATA_BITS-1:0]    pass_mask,

  input  logic                    feeder_read,
  input  logic [ADDRESS_BITS-1:0] feeder_address,

  output logic                    mem_enable,
  output logic                    mem_write,
  output logic                    mem_read,
  output logic [ADDRESS_BITS-1:0] mem_address,
  output logic [DATA_BITS-1:0]    mem_data,
  output logic [DATA_BITS-1:0]    mem_mask,
  input  logic [DATA_BITS-1:0]    mem_read_data,

  output logic [DATA_BITS-1:0]    read_data
);

  logic                    enable_next;
  logic                    write_next;
  logic [ADDRESS_BITS-1:0] address_next;
  logic [DATA_BITS-1:0]    data_next;
  logic                    pass_request;

  // owner mux
  always_comb begin
    if (pass_owns) begin
      enable_next = pass_enable;
      write_next = pass_write;
      address_next = pass_address;
    end else if (feeder_owns) begin
      enable_next = feeder_read;
      write_next = 1'b0;
      address_next = feeder_address;
    end else begin
      enable_next = loader_write;
      write_next = loader_write;
      address_next = loader_address;
    end
  end

  assign data_next = pass_owns ? pass_data : loader_data;

  // request register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end else begin
      mem_enable <= enable_next;
      mem_write <= enable_next && write_next;
      mem_read <= enable_next && !write_next;
    end
  end

  // Address, data and mask have no reset. A reset edge right after a write must not move them
  // inside the macro's hold window.
  always_ff @(posedge clk) begin
    mem_address <= address_next;
    mem_data <= data_next;
    pass_request <= pass_owns;
  end

  // Each mask bit is a constant of the owner, so one owner flop replaces a register of equal
  // bits, which synthesis would merge.
  assign mem_mask = pass_request ? pass_mask : loader_mask;

  // The macro's clock-to-output leaves no room for logic, so the read data land here unqualified.
  always_ff @(posedge clk) begin
    read_data <= mem_read_data;
  end

endmodule
