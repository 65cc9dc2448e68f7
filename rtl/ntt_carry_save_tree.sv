// Carry-save adder tree

module ntt_carry_save_tree #(
  parameter int TERMS = 3,  // ROWS_OUT or more
  parameter int WIDTH = 32,
  parameter int ROWS_OUT = 2
) (
  input  logic [TERMS-1:0][WIDTH-1:0]    terms,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // count the rows left after some 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  // count the levels down to ROWS_OUT rows
  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS_OUT)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][TERMS-1:0][WIDTH-1:0] tree;

  assign tree[0] = terms;

  // compress each group of three rows
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS_IN = rows_after(level);
    localparam int GROUPS = ROWS_IN / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third = tree[level][3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign tree[level+1][2*group] = first ^ second ^ third;
      assign tree[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < ROWS_IN; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end

    for (genvar row = ROWS_IN - GROUPS; row < TERMS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  assign rows_out = tree[LEVELS][ROWS_OUT-1:0];

endmodule
