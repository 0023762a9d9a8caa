// Normalized winner energy, N = (16 L E - T) 2^shift / (16 symbols L^3).
// One shift-and-add multiplier forms L E and then symbols L^3, one bit of L
// a cycle. Both operands are brought to a leading one and divided bit by bit
// into a 26-bit quotient, which gives the 25-bit mantissa after truncation.
// Every step runs on a fixed schedule, so every winner takes exactly the same
// number of cycles whatever its values.
module acq_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // held from start until done
  input  logic        start,
  input  logic [6:0]  length,
  input  logic [3:0]  shift,
  input  logic [11:0] symbols,
  input  logic [31:0] energy,
  input  logic [42:0] total,

  output logic        done,
  output logic [31:0] normalized
);

  // schedule, in steps after start
  localparam int PASS_STEPS = 8;
  localparam int SUBTRACT = PASS_STEPS;
  localparam int NUMERATOR_SCALE = SUBTRACT + 1;
  localparam int NUMERATOR_SCALE_STEPS = 6;
  localparam int DENOMINATOR_LOAD = 4 * PASS_STEPS;
  localparam int DENOMINATOR_SCALE = DENOMINATOR_LOAD + 1;
  localparam int DENOMINATOR_SCALE_STEPS = 5;
  localparam int DIVIDE = DENOMINATOR_SCALE + DENOMINATOR_SCALE_STEPS;
  localparam int QUOTIENT_BITS = 26;
  localparam int PACK = DIVIDE + QUOTIENT_BITS;

  // The numerator is scaled into [2^42, 2^43) and the denominator into
  // [2^32, 2^33), 10 bits lower. With the 16 of the denominator and the bias
  // of 64, the exponent is shift + den_shift - num_shift + 70, one less when
  // the quotient is below 2^25.
  localparam logic [7:0] EXPONENT_BASE = 8'd70;

  logic       busy;
  logic [6:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 7'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 7'(PACK));
      if (start) begin
        busy <= 1'b1;
        step <= 7'd0;
      end else if (busy) begin
        step <= step + 7'd1;
        if (step == 7'(PACK)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // step decode
  logic       multiply;
  logic [1:0] pass;
  logic [2:0] phase;
  logic       pass_load;
  logic       subtract;
  logic       numerator_scale;
  logic       denominator_load;
  logic       denominator_scale;
  logic       divide;
  logic       pack;

  assign multiply = busy && (step < 7'(DENOMINATOR_LOAD));
  assign pass = step[4:3];
  assign phase = step[2:0];
  assign pass_load = multiply && (phase == 3'd0);
  assign subtract = busy && (step == 7'(SUBTRACT));
  assign numerator_scale = busy && (step >= 7'(NUMERATOR_SCALE))
                        && (step < 7'(NUMERATOR_SCALE + NUMERATOR_SCALE_STEPS));
  assign denominator_load = busy && (step == 7'(DENOMINATOR_LOAD));
  assign denominator_scale = busy && (step >= 7'(DENOMINATOR_SCALE)) && (step < 7'(DIVIDE));
  assign divide = busy && (step >= 7'(DIVIDE)) && (step < 7'(PACK));
  assign pack = busy && (step == 7'(PACK));

  // Multiplier, one pass per product: the load step takes the multiplicand,
  // and the seven steps after it add it in for bits 6 to 0 of L. The passes
  // give L E, then symbols L, symbols L^2 and symbols L^3.
  logic [31:0] multiplicand;
  logic [38:0] product;
  logic [31:0] source;
  logic [7:0]  multiplier;
  logic        multiplicand_clk;
  logic        product_clk;

  assign multiplier = {1'b0, length};

  always_comb begin
    case (pass)
      2'd0: source = energy;
      2'd1: source = {20'd0, symbols};
      default: source = product[31:0];
    endcase
  end

  acq_clock_gate u_multiplicand_gate (
    .clk(clk),
    .enable(pass_load),
    .test_enable(scan_en),
    .gated_clk(multiplicand_clk)
  );

  acq_clock_gate u_product_gate (
    .clk(clk),
    .enable(multiply),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    multiplicand <= source;
  end

  always_ff @(posedge product_clk) begin
    if (pass_load) begin
      product <= '0;
    end else if (multiplier[3'd7 - phase]) begin
      product <= {product[37:0], 1'b0} + {7'd0, multiplicand};
    end else begin
      product <= {product[37:0], 1'b0};
    end
  end

  // Numerator 16 L E - T, scaled to a leading one and then used as the
  // division remainder, which needs one bit more.
  logic [43:0] numerator;
  logic [5:0]  numerator_shift;
  logic [42:0] numerator_scaled;
  logic [5:0]  numerator_moved;
  logic        numerator_clk;

  always_comb begin
    numerator_scaled = numerator[42:0];
    numerator_moved = 6'd0;
    for (int k = 0; k < NUMERATOR_SCALE_STEPS; k++) begin
      if (step == 7'(NUMERATOR_SCALE + k) && (numerator[42:0] >> (43 - (32 >> k))) == '0) begin
        numerator_scaled = numerator[42:0] << (32 >> k);
        numerator_moved = 6'(32 >> k);
      end
    end
  end

  // denominator symbols L^3, below 2^33
  logic [32:0] denominator;
  logic [4:0]  denominator_shift;
  logic [32:0] denominator_scaled;
  logic [4:0]  denominator_moved;
  logic        denominator_clk;

  always_comb begin
    denominator_scaled = denominator;
    denominator_moved = 5'd0;
    for (int k = 0; k < DENOMINATOR_SCALE_STEPS; k++) begin
      if (step == 7'(DENOMINATOR_SCALE + k) && (denominator >> (33 - (16 >> k))) == '0) begin
        denominator_scaled = denominator << (16 >> k);
        denominator_moved = 5'(16 >> k);
      end
    end
  end

  // restoring division, the denominator aligned 10 bits up
  logic [34:0] difference;
  logic        quotient_bit;
  logic [25:0] quotient;
  logic        quotient_clk;

  assign difference = {1'b0, numerator[43:10]} - {2'b00, denominator};
  assign quotient_bit = !difference[34];

  acq_clock_gate u_numerator_gate (
    .clk(clk),
    .enable(subtract || numerator_scale || divide),
    .test_enable(scan_en),
    .gated_clk(numerator_clk)
  );

  acq_clock_gate u_denominator_gate (
    .clk(clk),
    .enable(denominator_load || denominator_scale),
    .test_enable(scan_en),
    .gated_clk(denominator_clk)
  );

  acq_clock_gate u_quotient_gate (
    .clk(clk),
    .enable(divide),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  always_ff @(posedge numerator_clk) begin
    if (subtract) begin
      numerator <= {1'b0, product, 4'd0} - {1'b0, total};
      numerator_shift <= 6'd0;
    end else if (numerator_scale) begin
      numerator <= {1'b0, numerator_scaled};
      numerator_shift <= numerator_shift + numerator_moved;
    end else if (quotient_bit) begin
      numerator <= {difference[32:0], numerator[9:0], 1'b0};
    end else begin
      numerator <= {numerator[42:0], 1'b0};
    end
  end

  always_ff @(posedge denominator_clk) begin
    if (denominator_load) begin
      denominator <= product[32:0];
      denominator_shift <= 5'd0;
    end else begin
      denominator <= denominator_scaled;
      denominator_shift <= denominator_shift + denominator_moved;
    end
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[24:0], quotient_bit};
  end

  // result word, 0 for a zero numerator
  logic        quotient_low;
  logic [7:0]  exponent;
  logic [24:0] mantissa;
  logic        normalized_clk;

  assign quotient_low = !quotient[25];
  assign exponent = EXPONENT_BASE + 8'(shift) + 8'(denominator_shift) - 8'(numerator_shift) - 8'(quotient_low);
  assign mantissa = quotient_low ? quotient[24:0] : quotient[25:1];

  acq_clock_gate u_normalized_gate (
    .clk(clk),
    .enable(pack),
    .test_enable(scan_en),
    .gated_clk(normalized_clk)
  );

  always_ff @(posedge normalized_clk) begin
    if (quotient[25:24] == 2'b00) begin
      normalized <= 32'd0;
    end else begin
      normalized <= {exponent[6:0], mantissa};
    end
  end

  // T never exceeds 16 L E, since E is the largest of the 16 L bins
  property total_within_bound;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      subtract |-> ({product, 4'd0} >= total);
  endproperty

  assert_total_within_bound: assert property (total_within_bound)
    else $error("grid total above 16 L E");

endmodule
