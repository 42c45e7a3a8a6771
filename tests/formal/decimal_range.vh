
  // proof only: reset first, then each stage in range while its item is valid
  reg       formal_first = 1'b1;
  reg [9:1] formal_loaded;

  always @(posedge clk) begin
    formal_first <= 1'b0;
    formal_loaded <= stage_clk;
  end

  reg     formal_range_1;
  reg     formal_range_2;
  reg     formal_range_3;
  reg     formal_range_4;
  reg     formal_range_5;
  reg     formal_range_6;
  integer formal_index;

  always @* begin
    formal_range_1 = 1'b1;
    formal_range_2 = 1'b1;
    for (formal_index = 0; formal_index < 40; formal_index = formal_index + 1) begin
      if (s1_digit[4*formal_index +: 4] > 4'd9)
        formal_range_1 = 1'b0;
      if (s2_digit[4*formal_index +: 4] > 4'd9)
        formal_range_2 = 1'b0;
    end
    formal_range_3 = 1'b1;
    for (formal_index = 0; formal_index < 38; formal_index = formal_index + 1)
      if (s3_coefficient[4*formal_index +: 4] > 4'd9)
        formal_range_3 = 1'b0;
    formal_range_4 = 1'b1;
    for (formal_index = 0; formal_index < 10; formal_index = formal_index + 1)
      if (s4_group[14*formal_index +: 14] > 14'd9999)
        formal_range_4 = 1'b0;
    formal_range_5 = 1'b1;
    for (formal_index = 0; formal_index < 4; formal_index = formal_index + 1)
      if (s5_group[27*formal_index +: 27] > 27'd99999999)
        formal_range_5 = 1'b0;
    formal_range_6 = s6_group[53:0] < 54'd10000000000000000 && s6_group[107:54] < 54'd10000000000000000;
  end

  always @* begin
    if (formal_first)
      assume (!rst_n);
    else begin
      assert ((valid & ~formal_loaded) == 9'd0);
      assert (!valid[1] || formal_range_1);
      assert (!valid[2] || formal_range_2);
      assert (!valid[3] || formal_range_3);
      assert (!valid[4] || formal_range_4);
      assert (!valid[5] || formal_range_5);
      assert (!valid[6] || formal_range_6);
    end
  end

