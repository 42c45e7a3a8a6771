`timescale 1ns/1ps

module front_slice_tb;

  parameter int LANES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // stream ingress with a random sink
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         enable;
  logic         discard;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [5:0]   beat_count;
  logic         beat_last;
  logic         discarding;

  stream_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .discard       (discard),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_last     (beat_last),
    .discarding    (discarding)
  );

  // beat buffer with a random source and sink
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [5:0]   in_count;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [5:0]   out_count;
  logic         out_last;
  logic         empty;

  beat_buffer u_beat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_count  (in_count),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_count (out_count),
    .out_last  (out_last),
    .empty     (empty)
  );

  int errors = 0;
  int source_percent = 90;
  int sink_percent = 90;

  // beats carry their serial number in every word, so any loss, copy or swap shows
  function automatic logic [255:0] beat_pattern(int serial);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) data[32*w +: 32] = serial * 8 + w;
    return data;
  endfunction

  function automatic logic [5:0] beat_size(int serial);
    return ((serial % 7) == 3) ? 6'(1 + (serial % 32)) : 6'd32;
  endfunction

  function automatic logic beat_end(int serial);
    return (beat_size(serial) != 6'd32) || (serial % 5 == 4);
  endfunction

  // ingress source and sink
  int port_sent = 0;
  int port_seen = 0;
  int port_expect = 0;
  int port_cut = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int next_sent = port_sent;
      if (s_axis_tvalid && s_axis_tready) next_sent = port_sent + 1;
      port_sent <= next_sent;
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if ($urandom_range(0, 99) < source_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beat_pattern(next_sent);
          s_axis_tkeep <= 32'hffffffff >> (32 - beat_size(next_sent));
          s_axis_tlast <= beat_end(next_sent);
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= 'x;
        end
      end
      beat_ready <= ($urandom_range(0, 99) < sink_percent);
      if (beat_valid && beat_ready) begin
        if (beat_data != beat_pattern(port_expect) || beat_last != beat_end(port_expect)
            || beat_count != ((port_expect == port_cut) ? 6'd0 : beat_size(port_expect))) begin
          $display("ERROR ingress beat %0d: got word %0d count %0d", port_expect, beat_data[31:0] / 8, beat_count);
          errors++;
        end
        port_seen <= port_seen + 1;
        port_expect <= port_expect + 1;
      end
    end
  end

  // buffer source and sink
  int buffer_sent = 0;
  int buffer_seen = 0;
  int buffer_full = 0;
  int buffer_stalled = 0;
  int buffer_bubbles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int next_sent = buffer_sent;
      if (in_valid && in_ready) next_sent = buffer_sent + 1;
      buffer_sent <= next_sent;
      if (!(in_valid && !in_ready)) begin
        if ($urandom_range(0, 99) < source_percent) begin
          in_valid <= 1'b1;
          in_data <= beat_pattern(next_sent);
          in_count <= beat_size(next_sent);
          in_last <= (next_sent % 3) == 1;
        end else begin
          in_valid <= 1'b0;
          in_data <= 'x;
        end
      end
      out_ready <= ($urandom_range(0, 99) < sink_percent);
      if (in_valid && !in_ready) buffer_full++;
      if (sink_percent == 100 && !out_valid && u_beat_buffer.stored >= 8'd3) buffer_bubbles++;
      if (out_valid && !out_ready) buffer_stalled++;
      if (out_valid && out_ready) begin
        if (out_data != beat_pattern(buffer_seen) || out_count != beat_size(buffer_seen) || out_last != ((buffer_seen % 3) == 1)) begin
          $display("ERROR buffer beat %0d: got word %0d count %0d last %0d", buffer_seen, out_data[31:0] / 8, out_count, out_last);
          errors++;
        end
        buffer_seen <= buffer_seen + 1;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_count = '0;
    in_last = 1'b0;
    beat_ready = 1'b0;
    out_ready = 1'b0;
    enable = 1'b0;
    discard = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (s_axis_tready) begin
      $display("ERROR s_axis_tready high while disabled");
      errors++;
    end
    enable <= 1'b1;

    // mixed rates, then a full buffer drained, then back-to-back
    for (int phase = 0; phase < 60; phase++) begin
      case (phase % 5)
        0: begin source_percent = 90; sink_percent = 50; end
        1: begin source_percent = 100; sink_percent = 0; end
        2: begin source_percent = 20; sink_percent = 100; end
        3: begin source_percent = 100; sink_percent = 100; end
        default: begin source_percent = 60; sink_percent = 60; end
      endcase
      repeat ($urandom_range(100, 400)) @(posedge clk);
    end
    source_percent = 0;
    sink_percent = 100;
    repeat (400) @(posedge clk);

    if (port_expect != port_sent) begin
      $display("ERROR ingress passed %0d of %0d beats", port_expect, port_sent);
      errors++;
    end
    if (buffer_seen != buffer_sent || !empty) begin
      $display("ERROR buffer passed %0d of %0d beats", buffer_seen, buffer_sent);
      errors++;
    end
    // beats waiting in the macros reach the sink every cycle it is ready
    if (buffer_bubbles != 0) begin
      $display("ERROR buffer output idle for %0d cycles with beats stored", buffer_bubbles);
      errors++;
    end
    if (buffer_full == 0 || buffer_stalled == 0) begin
      $display("ERROR buffer never filled or never stalled");
      errors++;
    end

    // discard up to the first tlast after enable rises again; when the last beat passed had no
    // tlast, that tlast beat passes with no bytes and ends the open record
    enable <= 1'b0;
    repeat (5) @(posedge clk);
    for (int serial = port_sent; ; serial++) begin
      if (beat_end(serial)) begin
        if (port_sent > 0 && !beat_end(port_sent - 1)) begin
          port_cut = serial;
          port_expect = serial;
          $display("front slice: discard in an open record, beat %0d passes with no bytes", serial);
        end else begin
          port_expect = serial + 1;
          $display("front slice: discard at a record start, beats %0d to %0d dropped", port_sent, serial);
        end
        break;
      end
    end
    discard <= 1'b1;
    enable <= 1'b1;
    source_percent = 100;
    repeat (2) @(posedge clk);
    if (!discarding) begin
      $display("ERROR discard window not open after enable");
      errors++;
    end
    repeat (200) @(posedge clk);
    source_percent = 0;
    repeat (50) @(posedge clk);
    if (discarding || port_expect != port_sent) begin
      $display("ERROR discard window open %0d, ingress at beat %0d of %0d", discarding, port_expect, port_sent);
      errors++;
    end

    $display("front slice: ingress %0d beats, buffer %0d beats, buffer full %0d cycles, sink stalled %0d cycles, %0d errors",
             port_seen, buffer_seen, buffer_full, buffer_stalled, errors);
    if (errors != 0) $fatal(1, "front slice FAILED");
    $display("front slice PASSED");
    $finish;
  end

endmodule
