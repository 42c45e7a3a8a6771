module decimal_converter_miter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [319:0] field,
  input  wire [5:0]   length,
  input  wire         too_long,
  input  wire         quote_open,
  input  wire [7:0]   column,
  input  wire         record,
  input  wire [63:0]  descriptor,
  input  wire [7:0]   quote
);

  wire         reference_valid;
  wire [127:0] reference_value;
  wire [3:0]   reference_status;
  wire [7:0]   reference_column;
  wire         reference_record;
  wire         design_valid;
  wire [127:0] design_value;
  wire [3:0]   design_status;
  wire [7:0]   design_column;
  wire         design_record;

  decimal_converter_reference u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .field      (field),
    .length     (length),
    .too_long   (too_long),
    .quote_open (quote_open),
    .column     (column),
    .record     (record),
    .descriptor (descriptor),
    .quote      (quote),
    .out_valid  (reference_valid),
    .out_value  (reference_value),
    .out_status (reference_status),
    .out_column (reference_column),
    .out_record (reference_record)
  );

  decimal_converter u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .field      (field),
    .length     (length),
    .too_long   (too_long),
    .quote_open (quote_open),
    .column     (column),
    .record     (record),
    .descriptor (descriptor),
    .quote      (quote),
    .out_valid  (design_valid),
    .out_value  (design_value),
    .out_status (design_status),
    .out_column (design_column),
    .out_record (design_record)
  );

  // reset at the first rising edge, every input free after it
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n);
    if (!first) begin
      assert (design_valid == reference_valid);
      if (reference_valid) begin
        assert (design_value == reference_value);
        assert (design_status == reference_status);
        assert (design_column == reference_column);
        assert (design_record == reference_record);
      end
    end
  end

endmodule
