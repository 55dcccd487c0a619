module bwe_transpose (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         write_enable,
  input  wire [3:0]   write_row,
  input  wire [1:0]   write_k2,
  input  wire [127:0] write_data,
  input  wire         write_last,
  input  wire [3:0]   write_slot,
  input  wire [2:0]   write_gain,
  output wire         write_ready,

  output wire         read_valid,
  output wire [3:0]   read_slot,
  output wire [2:0]   read_gain,
  input  wire         read_enable,
  input  wire [2:0]   read_column,
  input  wire [1:0]   read_butterfly,
  input  wire         read_half,
  output wire [127:0] read_data,
  input  wire         read_release
);

  // buffer ownership: full = written by the row engine, not yet read out
  reg [1:0] full;
  reg       write_buffer;
  reg       read_buffer;
  reg [3:0] buffer_slot [0:1];
  reg [2:0] buffer_gain [0:1];
  wire      commit = write_enable & write_last;

  always @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (commit) begin
        full[write_buffer] <= 1'b1;
        write_buffer <= ~write_buffer;
      end
      if (read_release) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
      end
    end
  end

  wire commit_clk;

  bwe_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always @(posedge commit_clk) begin
    buffer_slot[write_buffer] <= write_slot;
    buffer_gain[write_buffer] <= write_gain;
  end

  assign write_ready = ~full[write_buffer];
  assign read_valid = full[read_buffer];
  assign read_slot = buffer_slot[read_buffer];
  assign read_gain = buffer_gain[read_buffer];

  // points (r, k) and (r, k + 8) share a word in macro k[2] ^ r[2] at
  // {buffer, r, k[1:0]}; one write cycle holds k = k2, k2 + 4, k2 + 8, k2 + 12
  wire [6:0]  write_address = {write_buffer, write_row, write_k2};
  wire [63:0] low_columns = {write_data[95:64], write_data[31:0]};
  wire [63:0] high_columns = {write_data[127:96], write_data[63:32]};

  // reads take rows n + 8h and n + 4 + 8h of columns c and c + 8
  wire [6:0]  read_address_0 = {read_buffer, read_half, read_column[2], read_butterfly, read_column[1:0]};
  wire [6:0]  read_address_1 = {read_buffer, read_half, ~read_column[2], read_butterfly, read_column[1:0]};
  wire [63:0] read_data_0;
  wire [63:0] read_data_1;
  reg         read_swap;

  always @(posedge clk) begin
    if (read_enable) begin
      read_swap <= read_column[2];
    end
  end

  bwe_sram_1r1w_128x64 u_buffer_0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address_0),
    .read_data     (read_data_0),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row[2] ? high_columns : low_columns),
    .write_mask    ({64{1'b1}})
  );

  bwe_sram_1r1w_128x64 u_buffer_1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address_1),
    .read_data     (read_data_1),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row[2] ? low_columns : high_columns),
    .write_mask    ({64{1'b1}})
  );

  assign read_data = read_swap ? {read_data_0, read_data_1} : {read_data_1, read_data_0};

endmodule
