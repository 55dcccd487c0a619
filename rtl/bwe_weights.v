module bwe_weights (
  input              clk,
  input              reset,
  input              scan_en,

  input              line_valid,
  output             line_ready,
  input      [9:0]   line_address,
  input      [127:0] line_data,
  input              line_last,

  output             id_written,
  output     [3:0]   id_written_slot,

  input              bf_req_valid,
  input      [9:0]   bf_req_addr,
  output reg         bf_rsp_valid,
  output reg [127:0] bf_rsp_data
);

  genvar p;

  reg  [3:0]   request_pair;
  reg  [7:0]   request_row;
  reg  [3:0]   read_enable;
  reg  [7:0]   read_row;
  reg  [3:0]   fetch_select;
  reg          fetch_valid;

  wire [3:0]   write_enable;
  wire [3:0]   chip_enable;
  wire [31:0]  bank_address;
  wire [31:0]  write_row;
  wire [511:0] write_data;
  wire [511:0] bank_data;
  wire [127:0] fetch_data;
  wire         response_clk;

  // request register beside the beamformer pins, pair decoded ahead of it
  always @(posedge clk) begin
    if (reset) begin
      request_pair <= 4'b0000;
    end
    else begin
      request_pair <= {4{bf_req_valid}} & (4'b0001 << bf_req_addr[1:0]);
    end
    request_row <= bf_req_addr[9:2];
  end

  // the second request stage gives the three-cycle latency, and lets the queue
  // register its bank controls knowing the pair the read will own
  always @(posedge clk) begin
    if (reset) begin
      read_enable <= 4'b0000;
    end
    else begin
      read_enable <= request_pair;
    end
    read_row <= request_row;
  end

  bwe_write_queue u_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_address    (line_address),
    .line_data       (line_data),
    .line_last       (line_last),
    .read_pair_next  (request_pair),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .write_data      (write_data),
    .id_written      (id_written),
    .id_written_slot (id_written_slot)
  );

  // bank controls, low half of pair p in bank 2p
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      assign chip_enable[p] = read_enable[p] | write_enable[p];
      assign bank_address[8*p +: 8] = read_enable[p] ? read_row : write_row[8*p +: 8];
    end
  endgenerate

  // banks
  bwe_sram_1rw_256x64 u_bank_0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (bank_address[7:0]),
    .write_data   (write_data[63:0]),
    .read_data    (bank_data[63:0])
  );

  bwe_sram_1rw_256x64 u_bank_1 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (bank_address[7:0]),
    .write_data   (write_data[127:64]),
    .read_data    (bank_data[127:64])
  );

  bwe_sram_1rw_256x64 u_bank_2 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (bank_address[15:8]),
    .write_data   (write_data[191:128]),
    .read_data    (bank_data[191:128])
  );

  bwe_sram_1rw_256x64 u_bank_3 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (bank_address[15:8]),
    .write_data   (write_data[255:192]),
    .read_data    (bank_data[255:192])
  );

  bwe_sram_1rw_256x64 u_bank_4 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (bank_address[23:16]),
    .write_data   (write_data[319:256]),
    .read_data    (bank_data[319:256])
  );

  bwe_sram_1rw_256x64 u_bank_5 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (bank_address[23:16]),
    .write_data   (write_data[383:320]),
    .read_data    (bank_data[383:320])
  );

  bwe_sram_1rw_256x64 u_bank_6 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (bank_address[31:24]),
    .write_data   (write_data[447:384]),
    .read_data    (bank_data[447:384])
  );

  bwe_sram_1rw_256x64 u_bank_7 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (bank_address[31:24]),
    .write_data   (write_data[511:448]),
    .read_data    (bank_data[511:448])
  );

  // fetch stage, macro outputs valid
  always @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end
    else begin
      fetch_valid <= |read_enable;
    end
    fetch_select <= read_enable;
  end

  assign fetch_data = ({128{fetch_select[0]}} & bank_data[127:0])
                    | ({128{fetch_select[1]}} & bank_data[255:128])
                    | ({128{fetch_select[2]}} & bank_data[383:256])
                    | ({128{fetch_select[3]}} & bank_data[511:384]);

  // response registers drive the beamformer pins
  bwe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      bf_rsp_valid <= 1'b0;
    end
    else begin
      bf_rsp_valid <= fetch_valid;
    end
  end

  always @(posedge response_clk) begin
    bf_rsp_data <= fetch_data;
  end

endmodule
