module bwe_row_engine #(
  parameter ENGINE_WIDTH = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         grid_valid,
  input  wire [3:0]   grid_slot,
  input  wire [2:0]   grid_gain,
  output wire         grid_read_enable,
  output wire [3:0]   grid_read_row,
  output wire [1:0]   grid_read_butterfly,
  input  wire [127:0] grid_read_data,
  output wire         grid_release,

  output wire         transpose_write_enable,
  output wire [3:0]   transpose_write_row,
  output wire [1:0]   transpose_write_k2,
  output wire [127:0] transpose_write_data,
  output wire         transpose_write_last,
  output wire [3:0]   transpose_write_slot,
  output wire [2:0]   transpose_write_gain,
  input  wire         transpose_write_ready
);

  localparam [5:0] LAST_READ = 6'(256 / ENGINE_WIDTH - 1);

  wire advance;

  // grid reads: rows 2i and 2i + 1 alternately, butterfly n of each
  reg  [5:0] read_count;
  wire [2:0] read_pair = read_count[5:3];

  assign grid_read_enable = grid_valid & advance;
  assign grid_read_row = {read_pair, read_count[0]};
  assign grid_read_butterfly = read_count[2:1];
  assign grid_release = grid_read_enable & (read_count == LAST_READ);

  always @(posedge clk) begin
    if (reset) begin
      read_count <= 6'd0;
    end else if (grid_read_enable) begin
      read_count <= read_count + 6'd1;
    end
  end

  // read data stage, {gain, slot, row pair} travels with the read
  reg        data_valid;
  reg [9:0]  data_tag;
  reg        data_fresh;
  reg [127:0] skid;
  wire       skid_clk;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_fresh <= 1'b0;
    end else begin
      data_fresh <= grid_read_enable;
      if (advance) begin
        data_valid <= grid_read_enable;
      end
    end
  end

  always @(posedge clk) begin
    if (grid_read_enable) begin
      data_tag <= {grid_gain, grid_slot, read_pair};
    end
  end

  // the macro's read data is kept in the skid when the engine stalls
  // in the cycle after a read
  bwe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (data_fresh & ~advance),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid <= grid_read_data;
  end

  wire [127:0] data = data_fresh ? grid_read_data : skid;

  // transform
  wire         out_valid;
  wire [2:0]   out_phase;
  wire [9:0]   out_tag;
  wire [127:0] out_data;

  bwe_idft16 #(
    .TAG_WIDTH  (10),
    .GAIN_INPUT (0)
  ) u_idft (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (data_valid),
    .in_data   (data),
    .in_gain   (3'd0),
    .in_tag    (data_tag),
    .out_valid (out_valid),
    .out_phase (out_phase),
    .out_tag   (out_tag),
    .out_data  (out_data)
  );

  // the engine stalls while its next transpose buffer is still being read
  assign advance = ~out_valid | transpose_write_ready;

  assign transpose_write_enable = out_valid & transpose_write_ready;
  assign transpose_write_row = {out_tag[2:0], out_phase[0]};
  assign transpose_write_k2 = out_phase[2:1];
  assign transpose_write_data = out_data;
  assign transpose_write_last = (out_tag[2:0] == 3'd7) & (out_phase == 3'd7);
  assign transpose_write_slot = out_tag[6:3];
  assign transpose_write_gain = out_tag[9:7];

endmodule
