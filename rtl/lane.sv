// One pulse lane: its phase, sine and cosine, the complex gain product and the ring accumulators.
// The lane adds INDEX increments to the shared product of the broadcast pulse index and the
// increment, which is its own pulse index times the increment modulo 2^20. The last patch of a
// ring loads the closed-sum register, which holds the sum for one cycle and zero otherwise.
module lane
  import clutter_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [INCREMENT_BITS-1:0]    product,
  input  logic [INCREMENT_BITS-1:0]    increment,
  input  logic [PHASE_BITS-1:0]        initial_phase,
  input  logic [GAIN_BITS-1:0]         gain,
  input  logic                         accumulate,
  input  logic                         first,
  input  logic                         last,
  output logic [SUM_BITS_PER_LANE-1:0] local_sum
);

  // The lookup drops phase bits 5:0, and the product's bits 3:0 only carry.
  // verilator lint_off UNUSEDSIGNAL
  logic [INCREMENT_BITS-1:0]          phase_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [PHASE_BITS-1:6]              phase_reg;
  logic [GAIN_BITS-1:0]               gain_reg;
  logic [TRIG_BITS-2:0]               sine;
  logic                               sine_negative;
  logic [TRIG_BITS-2:0]               cosine;
  logic                               cosine_negative;
  logic signed [PRODUCT_BITS-1:0]     real_product;
  logic signed [PRODUCT_BITS-1:0]     imaginary_product;
  logic signed [ACCUMULATOR_BITS-1:0] real_sum;
  logic signed [ACCUMULATOR_BITS-1:0] imaginary_sum;
  logic signed [ACCUMULATOR_BITS-1:0] real_sum_reg;
  logic signed [ACCUMULATOR_BITS-1:0] imaginary_sum_reg;
  logic [SUM_BITS_PER_LANE-1:0]       closed_sum_reg;

  // P3: lane phase, still in units of 2^-20 turn
  assign phase_sum = product + INCREMENT_BITS'(INDEX * increment) + {initial_phase, 4'd0};

  always_ff @(posedge clk) begin
    phase_reg <= phase_sum[INCREMENT_BITS-1:10];
  end

  // S1, S2
  sine_lookup u_sine (
    .clk(clk),
    .phase(phase_reg),
    .sine(sine),
    .sine_negative(sine_negative),
    .cosine(cosine),
    .cosine_negative(cosine_negative)
  );

  // S2: own copy of the gain
  // The gain arrives one stage early and each lane keeps its own copy,
  // because a single register cannot drive all the multipliers in time.
  // Synthesis merges equal registers, and without keep it left one copy in
  // lane 2 for all four lanes: 211 fF at a 1.32 ns slew at the slow corner,
  // at the start of the tile's worst setup path (sign-off of the tile built
  // at commit 4f16c2d, setup report at slow).
  (* keep *)
  always_ff @(posedge clk) begin
    gain_reg <= gain;
  end

  // M1, M2
  gain_multiplier u_real (
    .clk(clk),
    .gain(gain_reg),
    .magnitude(cosine),
    .negative(cosine_negative),
    .product(real_product)
  );

  gain_multiplier u_imaginary (
    .clk(clk),
    .gain(gain_reg),
    .magnitude(sine),
    .negative(sine_negative),
    .product(imaginary_product)
  );

  // A: ring accumulators
  assign real_sum = first ? ACCUMULATOR_BITS'(real_product) : real_sum_reg + ACCUMULATOR_BITS'(real_product);
  assign imaginary_sum = first ? ACCUMULATOR_BITS'(imaginary_product)
                               : imaginary_sum_reg + ACCUMULATOR_BITS'(imaginary_product);

  always_ff @(posedge clk) begin
    if (accumulate) begin
      real_sum_reg <= real_sum;
      imaginary_sum_reg <= imaginary_sum;
    end
  end

  // A: closed sum
  // This register is reset, unlike the rest of the datapath, because the
  // chain adds it to every west sum and must see zero until a ring closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_sum_reg <= '0;
    end else if (accumulate && last) begin
      closed_sum_reg <= {imaginary_sum, real_sum};
    end else begin
      closed_sum_reg <= '0;
    end
  end

  assign local_sum = closed_sum_reg;

endmodule
