module bwe_cdc_fifo (
  input  wire        write_clk,
  input  wire        write_reset,
  input  wire        scan_en,
  input  wire        write_valid,
  input  wire [64:0] write_data,
  output wire        write_full,

  input  wire        read_clk,
  input  wire        read_reset,
  input  wire        read_ready,
  output reg         read_valid,
  output reg  [64:0] read_data
);

  localparam DEPTH = 16;

  reg  [4:0] write_binary;
  reg  [4:0] write_gray;
  reg  [4:0] read_binary;
  reg  [4:0] read_gray;
  wire [4:0] read_gray_synced;
  wire [4:0] write_gray_synced;

  // write side, fh_clk

  bwe_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign write_full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  wire       write_accept = write_valid & ~write_full & ~write_reset;
  wire [4:0] write_binary_next = write_binary + 5'd1;

  always @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
    end
  end

  // entries, one clock gate each
  wire [64:0] entry [0:DEPTH-1];

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire       entry_clk;
      reg [64:0] word;

      bwe_clock_gate u_gate (
        .clk         (write_clk),
        .enable      (write_accept & (write_binary[3:0] == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_data;
      end

      assign entry[index] = word;
    end
  endgenerate

  // read side, core_clk

  bwe_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  wire       read_empty = read_gray == write_gray_synced;
  wire       read_load = ~read_reset & ~read_empty & (~read_valid | read_ready);
  wire [4:0] read_binary_next = read_binary + 5'd1;

  always @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (read_load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
    end
  end

  always @(posedge read_clk) begin
    if (read_reset) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // the entry crosses here, qualified by the synchronized write pointer
  always @(posedge read_clk) begin
    if (read_load) begin
      read_data <= entry[read_binary[3:0]];
    end
  end

endmodule
