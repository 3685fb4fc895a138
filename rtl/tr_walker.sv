// Window walker: walks each primitive's tile rectangle and forms column sums.
module tr_walker
  import tr_pkg::*;
#(
  parameter int WIN_ROWS = 4,
  localparam int ROW_LOW = trailing_zeros(WIN_ROWS),
  localparam int REMAINDER_BITS = remainder_bits(WIN_ROWS),
  localparam int ROW_COUNT_BITS = row_count_bits(WIN_ROWS),
  localparam int WINDOW_COUNT_BITS = window_count_bits(WIN_ROWS)
) (
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,

  input  logic                                              es2_valid,
  input  descriptor_t                                       es2_descriptor,
  input  logic [EDGES-1:0][VALUE_BITS-1:0]                  es2_origin_value,
  input  logic [4:0]                                        es2_window_columns_m1,
  input  logic [ROW_COUNT_BITS-1:0]                         es2_window_rows_m1,
  input  logic [2:0]                                        es2_last_columns_m1,
  input  logic [REMAINDER_BITS-1:0]                         es2_last_rows_m1,
  input  logic [WINDOW_COUNT_BITS-1:0]                      es2_window_count,
  output logic                                              w0_take,

  input  logic [3:0]                                        die_enable,
  input  logic [3:0]                                        walk_flags,

  output phase_t                                            phase,
  output logic [WINDOW_COUNT_BITS-1:0]                      remaining_windows,
  output descriptor_t                                       descriptor,
  output logic [2:0]                                        last_columns_m1,
  output logic [REMAINDER_BITS-1:0]                         last_rows_m1,
  output logic [EDGES-1:0][WIN_ROWS-1:1][MULTIPLE_BITS-1:0] row_multiples,

  output logic                                              w1_valid,
  output logic [EDGES-1:0][WIN_COLS-1:0][VALUE_BITS-1:0]    w1_sums,
  output logic                                              w1_last_column,
  output logic                                              w1_last_row,
  output logic [4:0]                                        w1_column_high,
  output logic [7:ROW_LOW]                                  w1_row_high,
  output logic                                              w1_first
);

  localparam int ODD_ROW_MULTIPLES = (WIN_ROWS - 2) / 2;

  // PRIMITIVE REGISTERS
  logic                                     primitive_clk;
  logic [4:0]                               window_columns_m1;
  logic [EDGES-1:0][2:0][11:0]              odd_a_multiples;  // bits 12:1 of 3a, 13:2 of 5a and 7a

  // WALK REGISTERS
  logic                             walk_clk;
  logic [EDGES-1:0][VALUE_BITS-1:0] window_value;  // edge value at the window origin corner
  logic [EDGES-1:0][VALUE_BITS-1:0] row_value;     // same at the first window of the row
  logic [4:0]                       column_high;
  logic [7:ROW_LOW]                 row_high;
  logic [4:0]                       columns_left;
  logic [ROW_COUNT_BITS-1:0]        rows_left;
  logic [3:0]                       reach;
  logic                             first;

  logic advance;
  logic row_end;
  logic last_window;
  logic walk_load;

  // HANDSHAKE
  assign w0_take = es2_valid & ((phase == PHASE_IDLE) | (phase == PHASE_WAIT2));
  assign row_end = (columns_left == '0);
  assign last_window = row_end & (rows_left == '0);
  assign advance = (phase == PHASE_WALK) & ~|(reach & ~walk_flags);
  assign walk_load = w0_take | advance;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= PHASE_IDLE;
    else begin
      case (phase)
        PHASE_WALK:
          if (advance & last_window)
            phase <= PHASE_WAIT1;
        PHASE_WAIT1:
          phase <= PHASE_WAIT2;
        default:
          phase <= w0_take ? PHASE_WALK : PHASE_IDLE;
      endcase
    end
  end

  // ODD MULTIPLES
  // Only the bits of 3x, 5x and 7x that x and 3x do not already hold are stored. n x agrees with
  // x in its two low bits when n is 1 mod 4 and with 3x when n is 3 mod 4, and its bits above the
  // stored ones are copies of the sign of x.
  function automatic logic [11:0] odd_bits(input logic [11:0] x, input int odd);
    logic [MULTIPLE_BITS-1:0] multiple;
    multiple = MULTIPLE_BITS'($signed(x) * odd);
    return (odd == 3) ? multiple[12:1] : multiple[13:2];
  endfunction

  function automatic logic [MULTIPLE_BITS-1:0] odd_multiple(input logic [11:0] x, input logic [11:0] three_bits, input logic [11:0] bits, input int odd);
    if (odd == 3)
      return {{2{x[11]}}, bits, x[0]};
    else if (odd % 4 == 1)
      return {x[11], bits, x[1:0]};
    else
      return {x[11], bits, three_bits[0], x[0]};
  endfunction

  // PRIMITIVE COPY
  tr_clock_gate primitive_gate (
    .clk         (clk),
    .enable      (w0_take),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (primitive_clk)
  );

  always_ff @(posedge primitive_clk) begin
    descriptor <= es2_descriptor;
    window_columns_m1 <= es2_window_columns_m1;
    last_columns_m1 <= es2_last_columns_m1;
    last_rows_m1 <= es2_last_rows_m1;
    for (int k = 0; k < EDGES; k++) begin
      odd_a_multiples[k][0] <= odd_bits(es2_descriptor.a[k], 3);
      odd_a_multiples[k][1] <= odd_bits(es2_descriptor.a[k], 5);
      odd_a_multiples[k][2] <= odd_bits(es2_descriptor.a[k], 7);
    end
  end

  // ROW MULTIPLES
  // r * b for every row offset r of a window, from b and its stored odd multiples
  if (ODD_ROW_MULTIPLES > 0) begin : odd_rows
    logic [EDGES-1:0][ODD_ROW_MULTIPLES-1:0][11:0] odd_b_multiples;

    always_ff @(posedge primitive_clk) begin
      for (int k = 0; k < EDGES; k++)
        for (int m = 0; m < ODD_ROW_MULTIPLES; m++)
          odd_b_multiples[k][m] <= odd_bits(es2_descriptor.b[k], 2 * m + 3);
    end
  end

  for (genvar k = 0; k < EDGES; k++) begin : edge_rows
    for (genvar r = 1; r < WIN_ROWS; r++) begin : row
      localparam int SHIFT = trailing_zeros(r);
      localparam int ODD = r >> SHIFT;
      if (ODD == 1) begin : plain
        assign row_multiples[k][r] = MULTIPLE_BITS'($signed(descriptor.b[k])) << SHIFT;
      end
      else begin : stored
        assign row_multiples[k][r] = odd_multiple(descriptor.b[k], odd_rows.odd_b_multiples[k][0], odd_rows.odd_b_multiples[k][(ODD - 3) / 2], ODD) << SHIFT;
      end
    end
  end

  // COLUMN MULTIPLES
  logic [EDGES-1:0][WIN_COLS-1:1][MULTIPLE_BITS-1:0] column_multiples;

  for (genvar k = 0; k < EDGES; k++) begin : edge_columns
    assign column_multiples[k][1] = MULTIPLE_BITS'($signed(descriptor.a[k]));
    assign column_multiples[k][2] = MULTIPLE_BITS'($signed(descriptor.a[k])) << 1;
    assign column_multiples[k][3] = odd_multiple(descriptor.a[k], odd_a_multiples[k][0], odd_a_multiples[k][0], 3);
    assign column_multiples[k][4] = MULTIPLE_BITS'($signed(descriptor.a[k])) << 2;
    assign column_multiples[k][5] = odd_multiple(descriptor.a[k], odd_a_multiples[k][0], odd_a_multiples[k][1], 5);
    assign column_multiples[k][6] = column_multiples[k][3] << 1;
    assign column_multiples[k][7] = odd_multiple(descriptor.a[k], odd_a_multiples[k][0], odd_a_multiples[k][2], 7);
  end

  // NEXT WINDOW
  logic [EDGES-1:0][VALUE_BITS-1:0] next_row_value;
  logic [EDGES-1:0][VALUE_BITS-1:0] next_window_value;
  logic [3:0]                       next_reach;
  logic [3:0]                       first_reach;

  for (genvar k = 0; k < EDGES; k++) begin : edge_step
    logic [VALUE_BITS-1:0] column_step;
    logic [VALUE_BITS-1:0] row_step;

    assign column_step = scale_by_tile(MULTIPLE_BITS'($signed(descriptor.a[k])) << 3, descriptor.tile_32);
    assign row_step = scale_by_tile(row_multiples[k][WIN_ROWS / 2] << 1, descriptor.tile_32);
    assign next_row_value[k] = row_value[k] + row_step;
    assign next_window_value[k] = row_end ? next_row_value[k] : (window_value[k] + column_step);
  end

  // A window reaches both column parities unless it is one tile wide, which
  // only the last window of a row can be, and likewise for rows.
  always_comb begin
    logic several_columns;
    logic several_rows;

    if (row_end) begin
      several_columns = (window_columns_m1 != '0) | (last_columns_m1 != '0);
      several_rows = (rows_left != 1) | (last_rows_m1 != '0);
    end
    else begin
      several_columns = (columns_left != 1) | (last_columns_m1 != '0);
      several_rows = (rows_left != '0) | (last_rows_m1 != '0);
    end
    next_reach = reach_dies(home_dies(descriptor.tx0[0], descriptor.ty0[0], several_columns, several_rows), die_enable);
  end

  always_comb begin
    logic several_columns;
    logic several_rows;

    several_columns = (es2_window_columns_m1 != '0) | (es2_last_columns_m1 != '0);
    several_rows = (es2_window_rows_m1 != '0) | (es2_last_rows_m1 != '0);
    first_reach = reach_dies(home_dies(es2_descriptor.tx0[0], es2_descriptor.ty0[0], several_columns, several_rows), die_enable);
  end

  // WALK STATE
  tr_clock_gate walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (w0_take) begin
      window_value <= es2_origin_value;
      row_value <= es2_origin_value;
      column_high <= es2_descriptor.tx0[7:3];
      row_high <= es2_descriptor.ty0[7:ROW_LOW];
      columns_left <= es2_window_columns_m1;
      rows_left <= es2_window_rows_m1;
      remaining_windows <= es2_window_count;
      reach <= first_reach;
      first <= 1'b1;
    end
    else begin
      window_value <= next_window_value;
      if (row_end) begin
        row_value <= next_row_value;
        column_high <= descriptor.tx0[7:3];
        row_high <= row_high + (8 - ROW_LOW)'(WIN_ROWS >> ROW_LOW);
        columns_left <= window_columns_m1;
        rows_left <= rows_left - 1'b1;
      end
      else begin
        column_high <= column_high + 1'b1;
        columns_left <= columns_left - 1'b1;
      end
      remaining_windows <= remaining_windows - 1'b1;
      reach <= next_reach;
      first <= 1'b0;
    end
  end

  // COLUMN SUMS
  // The multiples of columns four apart differ by a multiple of 4a, and those of columns two apart
  // by one of 2a, so their sums agree in the two low bits or in bit 0. Bit 1 is stored for
  // columns 0 to 3 and bit 0 for columns 0 and 1, and the other columns read theirs there.
  logic                                           w1_clk;
  logic [EDGES-1:0][WIN_COLS-1:0][VALUE_BITS-1:0] column_sums;
  logic [EDGES-1:0][WIN_COLS-1:0][VALUE_BITS-1:2] w1_sum_high;
  logic [EDGES-1:0][3:0]                          w1_sum_bit1;
  logic [EDGES-1:0][1:0]                          w1_sum_bit0;

  for (genvar k = 0; k < EDGES; k++) begin : edge_sums
    assign column_sums[k][0] = window_value[k];
    for (genvar i = 1; i < WIN_COLS; i++) begin : column
      assign column_sums[k][i] = window_value[k] + scale_by_tile(column_multiples[k][i], descriptor.tile_32);
    end

    for (genvar i = 0; i < WIN_COLS; i++) begin : sum
      assign w1_sums[k][i] = {w1_sum_high[k][i], w1_sum_bit1[k][i % 4], w1_sum_bit0[k][i % 2]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      w1_valid <= 1'b0;
    else
      w1_valid <= advance;
  end

  tr_clock_gate column_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    for (int k = 0; k < EDGES; k++) begin
      for (int i = 0; i < WIN_COLS; i++)
        w1_sum_high[k][i] <= column_sums[k][i][VALUE_BITS-1:2];
      for (int i = 0; i < 4; i++)
        w1_sum_bit1[k][i] <= column_sums[k][i][1];
      for (int i = 0; i < 2; i++)
        w1_sum_bit0[k][i] <= column_sums[k][i][0];
    end
    w1_last_column <= row_end;
    w1_last_row <= rows_left == '0;
    w1_column_high <= column_high;
    w1_row_high <= row_high;
    w1_first <= first;
  end

endmodule
