// Carry-save reduction of rows with levels of 3:2 compressors.
module vps_tile_compressor #(
  parameter int WIDTH = 37,
  parameter int ROWS_IN = 19,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to(ROWS_IN, ROWS_OUT);
  localparam int ROWS_LEFT = rows_after(ROWS_IN, LEVELS);

  if (LEVELS == 0) begin : g_through

    for (genvar row = 0; row < ROWS_OUT; row++) begin : g_row
      if (row < ROWS_IN) begin : g_used
        assign rows_out[row] = rows_in[row];
      end else begin : g_empty
        assign rows_out[row] = '0;
      end
    end

  end else begin : g_tree

    for (genvar level = 0; level < LEVELS; level++) begin : g_level

      localparam int ROWS = rows_after(ROWS_IN, level);
      localparam int GROUPS = ROWS / 3;
      localparam int ROWS_NEXT = ROWS - GROUPS;

      logic [ROWS-1:0][WIDTH-1:0]      current;
      logic [ROWS_NEXT-1:0][WIDTH-1:0] reduced;

      if (level == 0) begin : g_first
        assign current = rows_in;
      end else begin : g_next
        assign current = g_level[level-1].reduced;
      end

      // Each group of three rows becomes a sum row and a carry row.
      for (genvar group = 0; group < GROUPS; group++) begin : g_group

        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = current[3*group];
        assign b = current[3*group+1];
        assign c = current[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign reduced[2*group] = a ^ b ^ c;
        assign reduced[2*group+1] = {majority, 1'b0};

      end

      for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
        assign reduced[row-GROUPS] = current[row];
      end

    end

    for (genvar row = 0; row < ROWS_OUT; row++) begin : g_row
      if (row < ROWS_LEFT) begin : g_used
        assign rows_out[row] = g_level[LEVELS-1].reduced[row];
      end else begin : g_empty
        assign rows_out[row] = '0;
      end
    end

  end

endmodule
