module decimal_csa_tree #(
  parameter ROWS = 3,
  parameter WIDTH = 128,
  parameter [ROWS*WIDTH-1:0] MASK = {ROWS*WIDTH{1'b1}}
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  // Column reduction in the Dadda order. Only the row bits set in MASK are
  // counted, the others must be zero, so a column is as deep as the bits that
  // can reach it. Carries out of the top column are dropped.

  function integer height_at;
    input integer position;
    integer row;
    begin
      height_at = 0;
      for (row = 0; row < ROWS; row = row + 1)
        height_at = height_at + MASK[row*WIDTH+position];
    end
  endfunction

  function integer tallest;
    input integer unused;
    integer position;
    begin
      tallest = 2;
      for (position = 0; position < WIDTH; position = position + 1)
        if (height_at(position) > tallest)
          tallest = height_at(position);
    end
  endfunction

  localparam SLOTS = tallest(0);

  // heights 2, 3, 4, 6, 9, 13, 19, 28, each level reduces to the next lower one
  function integer target_for;
    input integer steps;
    integer count;
    begin
      target_for = 2;
      for (count = 0; count < steps; count = count + 1)
        target_for = 3 * target_for / 2;
    end
  endfunction

  function integer depth_for;
    input integer height;
    begin
      depth_for = 0;
      while (target_for(depth_for) < height)
        depth_for = depth_for + 1;
    end
  endfunction

  localparam DEPTH = depth_for(SLOTS);

  // per level and column: the height (KIND 0), full adders (1), half adders (2)
  function [(DEPTH+1)*WIDTH*32-1:0] plan;
    input integer kind;
    reg [WIDTH*32-1:0] height;
    integer step;
    integer position;
    integer target;
    integer bits;
    integer carries;
    integer fulls;
    integer halves;
    begin
      plan = 0;
      for (position = 0; position < WIDTH; position = position + 1)
        height[32*position +: 32] = height_at(position);
      for (step = 0; step <= DEPTH; step = step + 1) begin
        target = target_for(DEPTH - 1 - step);
        carries = 0;
        for (position = 0; position < WIDTH; position = position + 1) begin
          bits = height[32*position +: 32];
          fulls = 0;
          halves = 0;
          if (step < DEPTH && bits + carries > target) begin
            fulls = (bits + carries - target) / 2;
            halves = (bits + carries - target) % 2;
          end
          if (kind == 0)
            plan[32*(step*WIDTH+position) +: 32] = bits;
          else if (kind == 1)
            plan[32*(step*WIDTH+position) +: 32] = fulls;
          else
            plan[32*(step*WIDTH+position) +: 32] = halves;
          height[32*position +: 32] = bits - 2 * fulls - halves + carries;
          carries = fulls + halves;
        end
      end
    end
  endfunction

  localparam [(DEPTH+1)*WIDTH*32-1:0] HEIGHT = plan(0);
  localparam [(DEPTH+1)*WIDTH*32-1:0] FULL = plan(1);
  localparam [(DEPTH+1)*WIDTH*32-1:0] HALF = plan(2);

  // row that holds the given bit of a column
  function integer row_for;
    input integer position;
    input integer slot;
    integer row;
    integer count;
    begin
      row_for = 0;
      count = 0;
      for (row = 0; row < ROWS; row = row + 1)
        if (MASK[row*WIDTH+position]) begin
          if (count == slot)
            row_for = row;
          count = count + 1;
        end
    end
  endfunction

  // bits of every level, column by column, SLOTS entries a column
  wire [(DEPTH+1)*WIDTH*SLOTS-1:0] level;

  genvar depth;
  genvar column;
  genvar slot;
  generate
    for (column = 0; column < WIDTH; column = column + 1) begin : gather
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin : entry
        if (slot < HEIGHT[32*column +: 32]) begin : used
          assign level[column*SLOTS+slot] = rows[row_for(column, slot)*WIDTH+column];
        end else begin : unused
          assign level[column*SLOTS+slot] = 1'b0;
        end
      end
    end

    for (depth = 0; depth < DEPTH; depth = depth + 1) begin : reduce
      for (column = 0; column < WIDTH; column = column + 1) begin : compress
        localparam BASE = (depth * WIDTH + column) * SLOTS;
        localparam NEXT_BASE = ((depth + 1) * WIDTH + column) * SLOTS;
        localparam LOW_BASE = BASE - SLOTS;
        localparam integer BITS = HEIGHT[32*(depth*WIDTH+column) +: 32];
        localparam integer FULLS = FULL[32*(depth*WIDTH+column) +: 32];
        localparam integer HALVES = HALF[32*(depth*WIDTH+column) +: 32];
        localparam integer LOW_FULLS = column == 0 ? 0 : FULL[32*(depth*WIDTH+column-1) +: 32];
        localparam integer LOW_HALVES = column == 0 ? 0 : HALF[32*(depth*WIDTH+column-1) +: 32];
        localparam integer KEPT = BITS - 3 * FULLS - 2 * HALVES;

        wire [SLOTS-1:0] bits = level[BASE +: SLOTS];
        wire [SLOTS-1:0] low;
        reg  [SLOTS-1:0] next;
        integer index;

        if (column == 0) begin : bottom
          assign low = {SLOTS{1'b0}};
        end else begin : above
          assign low = level[LOW_BASE +: SLOTS];
        end

        // sums of this column, kept bits, then carries of the column below
        always @* begin
          next = {SLOTS{1'b0}};
          for (index = 0; index < FULLS; index = index + 1)
            next[index] = bits[3*index] ^ bits[3*index+1] ^ bits[3*index+2];
          for (index = 0; index < HALVES; index = index + 1)
            next[FULLS+index] = bits[3*FULLS+2*index] ^ bits[3*FULLS+2*index+1];
          for (index = 0; index < KEPT; index = index + 1)
            next[FULLS+HALVES+index] = bits[3*FULLS+2*HALVES+index];
          for (index = 0; index < LOW_FULLS; index = index + 1)
            next[FULLS+HALVES+KEPT+index] = (low[3*index] & low[3*index+1]) | (low[3*index] & low[3*index+2]) |
              (low[3*index+1] & low[3*index+2]);
          for (index = 0; index < LOW_HALVES; index = index + 1)
            next[FULLS+HALVES+KEPT+LOW_FULLS+index] = low[3*LOW_FULLS+2*index] & low[3*LOW_FULLS+2*index+1];
        end

        assign level[NEXT_BASE +: SLOTS] = next;
      end
    end

    for (column = 0; column < WIDTH; column = column + 1) begin : result
      assign sum[column] = level[(DEPTH*WIDTH+column)*SLOTS];
      assign carry[column] = level[(DEPTH*WIDTH+column)*SLOTS+1];
    end
  endgenerate

endmodule
