// Signed radix-4 Booth multiplier with a registered carry-save product.
module vps_feeder_multiplier #(
  parameter int A_BITS = 32,
  parameter int B_BITS = 20,          // even, not above A_BITS
  parameter int PRODUCT_BITS = 53     // sum + carry = product modulo 2^PRODUCT_BITS
) (
  input  logic                    clk,
  input  logic [A_BITS-1:0]       multiplicand,
  input  logic [B_BITS-1:0]       multiplier,
  output logic [PRODUCT_BITS-1:0] product_sum,
  output logic [PRODUCT_BITS-1:0] product_carry
);

  localparam int DIGITS = B_BITS / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Each partial product is written with its sign bit inverted, and the
  // constant below takes back the 2^A_BITS that this adds to every row.
  function automatic logic [PRODUCT_BITS-1:0] sign_correction();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (PRODUCT_BITS'(1) << (A_BITS + 2 * digit));
    end
    return -total;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION = sign_correction();

  // BOOTH RECODING AND PARTIAL PRODUCTS
  logic [B_BITS:0]          window;
  logic [A_BITS:0]          single;
  logic [A_BITS:0]          double;
  logic [DIGITS-1:0]        take_single;
  logic [DIGITS-1:0]        take_double;
  logic [DIGITS-1:0]        negative;
  logic [A_BITS:0]          partial [DIGITS];
  logic [PRODUCT_BITS-1:0]  negative_bits;
  logic [PRODUCT_BITS-1:0]  booth_rows [ROWS];

  assign window = {multiplier, 1'b0};
  assign single = {multiplicand[A_BITS-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    negative_bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      take_single[digit] = window[2*digit+1] ^ window[2*digit];
      take_double[digit] = (window[2*digit+2] & ~window[2*digit+1] & ~window[2*digit])
                         | (~window[2*digit+2] & window[2*digit+1] & window[2*digit]);
      negative[digit] = window[2*digit+2];
      partial[digit] = ({(A_BITS+1){take_single[digit]}} & single)
                     | ({(A_BITS+1){take_double[digit]}} & double);
      partial[digit] = partial[digit] ^ {(A_BITS+1){negative[digit]}};
      negative_bits[2*digit] = negative[digit];
    end
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    assign booth_rows[digit] = PRODUCT_BITS'({~partial[digit][A_BITS], partial[digit][A_BITS-1:0]}) << (2 * digit);
  end
  assign booth_rows[DIGITS] = SIGN_CORRECTION | negative_bits;

  // CARRY-SAVE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);
    logic [PRODUCT_BITS-1:0] source [COUNT];
    logic [PRODUCT_BITS-1:0] result [NEXT];

    for (genvar row = 0; row < COUNT; row++) begin : g_source
      if (level == 0) begin : g_booth
        assign source[row] = booth_rows[row];
      end else begin : g_previous
        assign source[row] = g_level[level-1].result[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_BITS-1:0] first;
      logic [PRODUCT_BITS-1:0] second;
      logic [PRODUCT_BITS-1:0] third;
      logic [PRODUCT_BITS-2:0] majority;
      assign first = source[3*group];
      assign second = source[3*group+1];
      assign third = source[3*group+2];
      assign majority = (first[PRODUCT_BITS-2:0] & second[PRODUCT_BITS-2:0])
                      | (first[PRODUCT_BITS-2:0] & third[PRODUCT_BITS-2:0])
                      | (second[PRODUCT_BITS-2:0] & third[PRODUCT_BITS-2:0]);
      assign result[2*group] = first ^ second ^ third;
      assign result[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
    end
  end

  // PRODUCT REGISTER
  always_ff @(posedge clk) begin
    product_sum <= g_level[LEVELS-1].result[0];
    product_carry <= g_level[LEVELS-1].result[1];
  end

endmodule
