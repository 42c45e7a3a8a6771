module beat_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,
  input  wire [5:0]   in_count,
  input  wire         in_last,

  output wire         out_valid,
  input  wire         out_ready,
  output wire [255:0] out_data,
  output wire [5:0]   out_count,
  output wire         out_last,

  output wire         empty
);

  // even beats live in one macro and odd beats in the other. In phase 0 the
  // even macro may write and the odd macro may read, in phase 1 the reverse.
  reg         phase;
  reg [7:0]   alloc_pointer;
  reg [7:0]   write_pointer;
  reg [7:0]   read_pointer;
  reg         hold_valid;
  reg [255:0] hold_data;

  wire [767:0] side_count;
  wire [127:0] side_last;

  reg         fetch_valid;
  reg         fetch_odd;
  reg [5:0]   fetch_count;
  reg         fetch_last;

  reg         front_valid;
  reg [255:0] front_data;
  reg [5:0]   front_count;
  reg         front_last;
  wire [788:0] queue_entry;
  reg [1:0]   queue_head;
  reg [1:0]   queue_tail;
  reg [1:0]   queue_held;
  reg [2:0]   queue_fill;

  wire [255:0] read_even;
  wire [255:0] read_odd;

  // input side
  wire [7:0] stored = alloc_pointer - read_pointer;
  wire       hold_writes = hold_valid & (write_pointer[0] == phase);

  assign in_ready = (stored != 8'd128) & (~hold_valid | hold_writes);

  wire accept = in_valid & in_ready;
  wire bypass = (alloc_pointer == read_pointer) & ~fetch_valid & (queue_fill != 3'd4);
  wire to_memory = accept & ~bypass;
  wire direct_write = to_memory & ~hold_valid & (alloc_pointer[0] == phase);
  wire new_hold = to_memory & ~direct_write;
  wire write_enable = hold_writes | direct_write;
  wire [255:0] write_data = hold_valid ? hold_data : in_data;

  // read side, four queue entries cover the read latency and a missed phase
  wire [2:0] queue_reserved = queue_fill + {2'b00, fetch_valid};
  wire       read_enable = (read_pointer != write_pointer) & (read_pointer[0] == ~phase) & (queue_reserved < 3'd4);

  // macro ports
  sram_64x256 u_ram_even (
    .clk   (clk),
    .ce    (phase ? read_enable : write_enable),
    .we    (~phase),
    .addr  (phase ? read_pointer[6:1] : write_pointer[6:1]),
    .wdata (write_data),
    .rdata (read_even)
  );

  sram_64x256 u_ram_odd (
    .clk   (clk),
    .ce    (phase ? write_enable : read_enable),
    .we    (phase),
    .addr  (phase ? write_pointer[6:1] : read_pointer[6:1]),
    .wdata (write_data),
    .rdata (read_odd)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      alloc_pointer <= 8'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      hold_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      phase <= ~phase;
      alloc_pointer <= alloc_pointer + {7'd0, to_memory};
      write_pointer <= write_pointer + {7'd0, write_enable};
      read_pointer <= read_pointer + {7'd0, read_enable};
      hold_valid <= new_hold | (hold_valid & ~hold_writes);
      fetch_valid <= read_enable;
    end
  end

  wire hold_clk;
  wire fetch_clk;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (new_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_data <= in_data;
  end

  // byte counts and last flags, each entry behind its own clock gate
  genvar entry;

  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : g_side
      wire      side_clk;
      reg [5:0] count;
      reg       last;

      clock_gate u_gate_side (
        .clk         (clk),
        .enable      (to_memory & (alloc_pointer[6:0] == entry)),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );

      always @(posedge side_clk) begin
        count <= in_count;
        last <= in_last;
      end

      assign side_count[6*entry +: 6] = count;
      assign side_last[entry] = last;
    end
  endgenerate

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always @(posedge fetch_clk) begin
    fetch_odd <= read_pointer[0];
    fetch_count <= side_count[6*read_pointer[6:0] +: 6];
    fetch_last <= side_last[read_pointer[6:0]];
  end

  // output queue of four beats behind the macros
  // The front entry drives the outputs, so the consumer sees a flop, and three entries wait behind it.
  wire         queue_push = fetch_valid | (accept & bypass);
  wire         queue_pop = front_valid & out_ready;
  wire [255:0] push_data = fetch_valid ? (fetch_odd ? read_odd : read_even) : in_data;
  wire [5:0]   push_count = fetch_valid ? fetch_count : in_count;
  wire         push_last = fetch_valid ? fetch_last : in_last;
  wire         front_free = ~front_valid | queue_pop;
  wire         behind = (queue_held != 2'd0);
  wire         from_queue = front_free & behind;
  wire         push_front = front_free & ~behind & queue_push;
  wire         push_behind = queue_push & ~push_front;
  wire [1:0]   head_after = (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
  wire [1:0]   tail_after = (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;

  wire front_clk;

  clock_gate u_gate_front (
    .clk         (clk),
    .enable      (from_queue | push_front),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always @(posedge front_clk) begin
    if (from_queue) begin
      {front_last, front_count, front_data} <= queue_entry[263*queue_head +: 263];
    end else begin
      front_data <= push_data;
      front_count <= push_count;
      front_last <= push_last;
    end
  end

  // queue entries, each behind its own clock gate
  genvar slot;

  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : g_queue
      wire        queue_clk;
      reg [255:0] data;
      reg [5:0]   count;
      reg         last;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (push_behind & (queue_tail == slot)),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      always @(posedge queue_clk) begin
        data <= push_data;
        count <= push_count;
        last <= push_last;
      end

      assign queue_entry[263*slot +: 263] = {last, count, data};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_held <= 2'd0;
      queue_fill <= 3'd0;
    end else begin
      if (front_free) begin
        front_valid <= behind | queue_push;
      end
      if (push_behind) begin
        queue_tail <= tail_after;
      end
      if (from_queue) begin
        queue_head <= head_after;
      end
      queue_held <= queue_held + {1'b0, push_behind} - {1'b0, from_queue};
      queue_fill <= queue_fill + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  assign out_valid = front_valid;
  assign out_data = front_data;
  assign out_count = front_count;
  assign out_last = front_last;
  assign empty = (alloc_pointer == read_pointer) & ~fetch_valid & (queue_fill == 3'd0);

endmodule
