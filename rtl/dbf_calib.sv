// Element calibration

module dbf_calib
  import dbf_pkg::*;
(
  input  logic                               clk,
  input  logic                               sram_rst_n,

  input  logic                               elem_first,
  input  logic [2:0]                         expected_pair,
  input  logic [ELEMENTS-1:0][2*GAIN_W-1:0]  gain,

  input  logic                               beat_valid,
  input  logic [2:0]                         beat_pair,
  input  logic [4:0]                         beat_sample,
  input  logic [31:0]                        beat_data,

  output logic                               product_valid,
  output logic [2:0]                         product_pair,
  output logic [4:0]                         product_sample,
  output logic [31:0]                        calibrated_data
);

  localparam int SUM_W = SAMPLE_W + GAIN_W + 1;
  localparam int GAIN_SHIFT = GAIN_W - 2;
  localparam int DIGITS = SAMPLE_W / 2;
  localparam int ROW_W = GAIN_W + 2;
  localparam int BLOCKS = 4;

  // Sum the sign corrections of all rows and the rounding half into one constant
  function automatic logic [SUM_W-1:0] row_constant();
    logic [SUM_W-1:0] constant;
    constant = SUM_W'(1) << (GAIN_SHIFT - 1);
    for (int k = 0; k < DIGITS; k++) begin
      constant = constant - (SUM_W'(2) << (ROW_W - 1 + 2 * k));
    end
    return constant;
  endfunction

  localparam logic [SUM_W-1:0] ROW_CONSTANT = row_constant();

  // Split the final sum into blocks, one edge at the rounding point
  function automatic int block_edge(input int b);
    case (b)
      0: return 0;
      1: return 5;
      2: return GAIN_SHIFT;
      3: return 16;
      default: return SUM_W;
    endcase
  endfunction

  typedef struct packed {
    logic negative;
    logic twice;
    logic single;
  } digit_t;

  logic [1:0][2*GAIN_W-1:0]    gain_q;
  logic [1:0][1:0][SUM_W-1:0]  sum_q;
  logic [1:0][1:0][SUM_W-1:0]  carry_q;
  logic                        valid_q;
  logic [2:0]                  pair_q;
  logic [4:0]                  sample_q;
  logic [31:0]                 calibrated_q;

  // Recode a sample into radix-4 digits from bits 2k+1, 2k and 2k-1
  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;
    digit.negative = bits[2] && !(bits[1] && bits[0]);
    digit.single = bits[1] ^ bits[0];
    digit.twice = bits[2] ? !bits[1] && !bits[0] : bits[1] && bits[0];
    return digit;
  endfunction

  // Place one digit's multiple of the gain at column 2k, its sign bit inverted.
  // The inverted sign and ROW_CONSTANT together stand for the sign extension.
  function automatic logic [SUM_W-1:0] booth_row(input digit_t digit, input logic negate,
                                                 input logic signed [GAIN_W-1:0] gain_value,
                                                 input int k);
    logic signed [ROW_W-1:0] multiple;
    logic [ROW_W-1:0]        bits;
    multiple = digit.single ? ROW_W'(gain_value) : digit.twice ? ROW_W'(gain_value) <<< 1 : '0;
    bits = multiple ^ {ROW_W{digit.negative ^ negate}};
    bits[ROW_W-1] = !bits[ROW_W-1];
    return SUM_W'(bits) << (2 * k);
  endfunction

  // Add three rows into a sum row and a carry row, bit by bit
  function automatic logic [1:0][SUM_W-1:0] compress(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                    input logic [SUM_W-1:0] c);
    logic [1:0][SUM_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (c & (a ^ b))) << 1;
    return result;
  endfunction

  // Select the gains while the beat is accepted, so the multipliers start from a register
  for (genvar k = 0; k < 2; k++) begin : gen_gain
    always_ff @(posedge clk) begin
      gain_q[k] <= elem_first ? gain[k] : gain[{expected_pair, 1'(k)}];
    end
  end

  // Reduce both complex products of each element to a sum and a carry row.
  // Row set 0 forms I*gI - Q*gQ and row set 1 forms I*gQ + Q*gI.
  for (genvar k = 0; k < 2; k++) begin : gen_product
    logic [SAMPLE_W:0]            element_i;
    logic [SAMPLE_W:0]            element_q;
    logic [GAIN_W-1:0]            in_phase_gain;
    logic [GAIN_W-1:0]            quadrature_gain;
    digit_t [DIGITS-1:0]          digit_i;
    digit_t [DIGITS-1:0]          digit_q;

    assign element_i = {beat_data[16*k +: 8], 1'b0};
    assign element_q = {beat_data[16*k + 8 +: 8], 1'b0};
    assign in_phase_gain = gain_q[k][GAIN_W-1:0];
    assign quadrature_gain = gain_q[k][2*GAIN_W-1:GAIN_W];

    for (genvar d = 0; d < DIGITS; d++) begin : gen_digit
      assign digit_i[d] = booth_digit(element_i[2*d +: 3]);
      assign digit_q[d] = booth_digit(element_q[2*d +: 3]);
    end

    for (genvar s = 0; s < 2; s++) begin : gen_set
      logic [2*DIGITS:0][SUM_W-1:0] row;
      logic [1:0]                   last_negative;
      logic [1:0][SUM_W-1:0]        level_a0;
      logic [1:0][SUM_W-1:0]        level_a1;
      logic [1:0][SUM_W-1:0]        level_a2;
      logic [1:0][SUM_W-1:0]        level_b0;
      logic [1:0][SUM_W-1:0]        level_b1;
      logic [1:0][SUM_W-1:0]        level_c;
      logic [1:0][SUM_W-1:0]        level_d;

      // Form the rows, each carrying the +1 of the row before it in a free column
      for (genvar d = 0; d < DIGITS; d++) begin : gen_row
        if (d == 0) begin : gen_first
          assign row[d] = booth_row(digit_i[d], 1'b0, s == 0 ? in_phase_gain : quadrature_gain, d);
          assign row[DIGITS + d] = booth_row(digit_q[d], s == 0, s == 0 ? quadrature_gain : in_phase_gain, d);
        end else begin : gen_next
          assign row[d] = booth_row(digit_i[d], 1'b0, s == 0 ? in_phase_gain : quadrature_gain, d)
                        | SUM_W'(digit_i[d-1].negative) << (2 * d - 2);
          assign row[DIGITS + d] = booth_row(digit_q[d], s == 0, s == 0 ? quadrature_gain : in_phase_gain, d)
                                 | SUM_W'(digit_q[d-1].negative ^ (s == 0)) << (2 * d - 2);
        end
      end

      assign last_negative = {digit_q[DIGITS-1].negative ^ (s == 0), digit_i[DIGITS-1].negative};

      // Add the last two +1s in the constant row's free columns
      assign row[2*DIGITS] = ROW_CONSTANT
                           | SUM_W'(last_negative[0] ^ last_negative[1]) << (2 * DIGITS - 2)
                           | SUM_W'(last_negative[0] & last_negative[1]) << (2 * DIGITS - 1);

      // Compress nine rows to two in four levels
      assign level_a0 = compress(row[0], row[1], row[2]);
      assign level_a1 = compress(row[3], row[4], row[5]);
      assign level_a2 = compress(row[6], row[7], row[8]);
      assign level_b0 = compress(level_a0[0], level_a0[1], level_a1[0]);
      assign level_b1 = compress(level_a1[1], level_a2[0], level_a2[1]);
      assign level_c = compress(level_b0[0], level_b0[1], level_b1[0]);
      assign level_d = compress(level_c[0], level_c[1], level_b1[1]);

      always_ff @(posedge clk) begin
        sum_q[k][s] <= level_d[0];
        carry_q[k][s] <= level_d[1];
      end
    end
  end

  // Clear the valid on the SRAM reset, since it drives the alignment SRAMs' write select
  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      valid_q <= 1'b0;
      pair_q <= '0;
    end else begin
      valid_q <= beat_valid;
      pair_q <= beat_pair;
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= beat_sample;
  end

  // Round, saturate and register each calibrated sample
  for (genvar k = 0; k < 2; k++) begin : gen_round
    for (genvar s = 0; s < 2; s++) begin : gen_set
      logic [BLOCKS-1:1]                  block_carry;
      logic signed [SUM_W-GAIN_SHIFT-1:0] rounded;
      logic [SAMPLE_W-1:0]                saturated;

      // Add the rows, which already hold the rounding half, in blocks, and select
      // each block by the carry below it. Keep both results of every selected block,
      // because the stock adder map would otherwise merge them back into one ripple
      // chain. The blocks below the rounding point give only their carry.
      for (genvar b = 0; b < BLOCKS; b++) begin : gen_block
        localparam int LOW = block_edge(b);
        localparam int WIDTH = block_edge(b + 1) - LOW;
        localparam int OUT_W = b == BLOCKS - 1 ? WIDTH : WIDTH + 1;

        logic [OUT_W-1:0] augend;
        logic [OUT_W-1:0] addend;

        assign augend = OUT_W'(sum_q[k][s][LOW +: WIDTH]);
        assign addend = OUT_W'(carry_q[k][s][LOW +: WIDTH]);

        if (b == 0) begin : gen_first
          assign block_carry[b+1] = 1'((augend + addend) >> WIDTH);
        end else if (LOW < GAIN_SHIFT) begin : gen_fraction
          (* keep *) logic carry_zero;
          (* keep *) logic carry_one;

          assign carry_zero = 1'((augend + addend) >> WIDTH);
          assign carry_one = 1'((augend + addend + 1'b1) >> WIDTH);
          assign block_carry[b+1] = block_carry[b] ? carry_one : carry_zero;
        end else begin : gen_integer
          (* keep *) logic [OUT_W-1:0] sum_zero;
          (* keep *) logic [OUT_W-1:0] sum_one;
          logic [OUT_W-1:0]            sum;

          assign sum_zero = augend + addend;
          assign sum_one = augend + addend + 1'b1;
          assign sum = block_carry[b] ? sum_one : sum_zero;
          assign rounded[LOW - GAIN_SHIFT +: WIDTH] = sum[WIDTH-1:0];

          if (b < BLOCKS - 1) begin : gen_carry
            assign block_carry[b+1] = sum[WIDTH];
          end
        end
      end

      always_comb begin
        if (rounded > 127) begin
          saturated = 8'sd127;
        end else if (rounded < -128) begin
          saturated = -8'sd128;
        end else begin
          saturated = rounded[SAMPLE_W-1:0];
        end
      end

      // Keep this register free of reset, since it drives din0 of both SRAMs
      // and must change only just after a clock edge.
      always_ff @(posedge clk) begin
        calibrated_q[16*k + 8*s +: 8] <= saturated;
      end
    end
  end

  assign product_valid = valid_q;
  assign product_pair = pair_q;
  assign product_sample = sample_q;
  assign calibrated_data = calibrated_q;

endmodule
