// Carry-save adder tree that reduces any number of rows to a sum row and a carry row.
module vps_feeder_tree #(
  parameter int ROWS = 8,
  parameter int BITS = 43             // sum + carry = total modulo 2^BITS
) (
  input  logic [ROWS-1:0][BITS-1:0] rows,
  output logic [BITS-1:0]           sum,
  output logic [BITS-1:0]           carry
);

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

  localparam int LEVELS = tree_levels();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);
    logic [BITS-1:0] source [COUNT];
    logic [BITS-1:0] result [NEXT];

    for (genvar row = 0; row < COUNT; row++) begin : g_source
      if (level == 0) begin : g_input
        assign source[row] = rows[row];
      end else begin : g_previous
        assign source[row] = g_level[level-1].result[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [BITS-1:0] first;
      logic [BITS-1:0] second;
      logic [BITS-1:0] third;
      assign first = source[3*group];
      assign second = source[3*group+1];
      assign third = source[3*group+2];
      assign result[2*group] = first ^ second ^ third;
      assign result[2*group+1] = {(first[BITS-2:0] & second[BITS-2:0]) | (first[BITS-2:0] & third[BITS-2:0])
                                  | (second[BITS-2:0] & third[BITS-2:0]), 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
    end
  end

  assign sum = g_level[LEVELS-1].result[0];
  assign carry = g_level[LEVELS-1].result[1];

endmodule
