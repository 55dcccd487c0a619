module bwe #(
  parameter ENGINE_WIDTH = 4
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fh_clk,
  input  wire         fh_rst_n,

  input  wire [63:0]  fh_tdata,
  input  wire         fh_tvalid,
  input  wire         fh_tlast,
  output wire         fh_tready,

  input  wire         bf_req_valid,
  input  wire [9:0]   bf_req_addr,
  output wire         bf_rsp_valid,
  output wire [127:0] bf_rsp_data,

  output wire [31:0]  st_tdata,
  output wire         st_tvalid,
  output wire         st_tlast,
  input  wire         st_tready,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 20'd0;

  wire scan_in_unused = ^scan_in;

  // resets, each pin into each domain
  wire core_reset;
  wire core_fh_reset;
  wire fh_reset;
  wire fh_core_reset;

  bwe_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  bwe_reset_sync u_core_fh_reset_sync (
    .clk        (core_clk),
    .reset_n_in (fh_rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_fh_reset)
  );

  bwe_reset_sync u_fh_reset_sync (
    .clk        (fh_clk),
    .reset_n_in (fh_rst_n),
    .scan_mode  (scan_mode),
    .reset      (fh_reset)
  );

  bwe_reset_sync u_fh_core_reset_sync (
    .clk        (fh_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (fh_core_reset)
  );

  // ingress and crossing
  wire        fifo_write_valid;
  wire [64:0] fifo_write_data;
  wire        fifo_write_full;
  wire        fifo_read_valid;
  wire [64:0] fifo_read_data;
  wire        fifo_read_ready;

  bwe_ingress u_ingress (
    .clk         (fh_clk),
    .fh_reset    (fh_reset),
    .core_reset  (fh_core_reset),
    .fh_tdata    (fh_tdata),
    .fh_tvalid   (fh_tvalid),
    .fh_tlast    (fh_tlast),
    .fh_tready   (fh_tready),
    .write_valid (fifo_write_valid),
    .write_data  (fifo_write_data),
    .write_full  (fifo_write_full)
  );

  bwe_cdc_fifo u_fifo (
    .write_clk   (fh_clk),
    .write_reset (fh_reset | fh_core_reset),
    .scan_en     (scan_en),
    .write_valid (fifo_write_valid),
    .write_data  (fifo_write_data),
    .write_full  (fifo_write_full),
    .read_clk    (core_clk),
    .read_reset  (core_reset | core_fh_reset),
    .read_ready  (fifo_read_ready),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data)
  );

  // parser and registers
  wire [2:0]  gain;
  wire [15:0] slot_enable;
  wire        status_busy;
  wire        reg_write_valid;
  wire [7:0]  reg_write_address;
  wire [31:0] reg_write_data;
  wire        reg_read_valid;
  wire [7:0]  reg_read_address;
  wire        id_accepted;
  wire        count_error;
  wire        disabled_slot;
  wire        short_packet;
  wire        type_error;
  wire        id_written;
  wire [3:0]  id_written_slot;

  wire        parsed_valid;
  wire [25:0] parsed_beam;
  wire [3:0]  parsed_exponent;
  wire        parsed_done;
  wire [3:0]  parsed_slot;
  wire [2:0]  parsed_gain;
  wire        id_abort;
  wire        fill_release;

  bwe_parser u_parser (
    .clk           (core_clk),
    .reset         (core_reset),
    .fh_reset      (core_fh_reset),
    .in_valid      (fifo_read_valid),
    .in_data       (fifo_read_data),
    .in_ready      (fifo_read_ready),
    .gain          (gain),
    .slot_enable   (slot_enable),
    .status_busy   (status_busy),
    .write_valid   (reg_write_valid),
    .write_address (reg_write_address),
    .write_data    (reg_write_data),
    .read_valid    (reg_read_valid),
    .read_address  (reg_read_address),
    .id_accepted   (id_accepted),
    .count_error   (count_error),
    .disabled_slot (disabled_slot),
    .short_packet  (short_packet),
    .type_error    (type_error),
    .beam_valid    (parsed_valid),
    .beam          (parsed_beam),
    .beam_exponent (parsed_exponent),
    .id_done       (parsed_done),
    .id_slot       (parsed_slot),
    .id_gain       (parsed_gain),
    .id_abort      (id_abort),
    .fill_release  (fill_release)
  );

  bwe_regs u_regs (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .write_valid     (reg_write_valid),
    .write_address   (reg_write_address),
    .write_data      (reg_write_data),
    .read_valid      (reg_read_valid),
    .read_address    (reg_read_address),
    .id_accepted     (id_accepted),
    .count_error     (count_error),
    .disabled_slot   (disabled_slot),
    .short_packet    (short_packet),
    .type_error      (type_error),
    .id_written      (id_written),
    .id_written_slot (id_written_slot),
    .gain            (gain),
    .slot_enable     (slot_enable),
    .status_busy     (status_busy),
    .st_tdata        (st_tdata),
    .st_tvalid       (st_tvalid),
    .st_tlast        (st_tlast),
    .st_tready       (st_tready)
  );

  // dequantizer, its pipeline dies with id_abort
  wire        beam_valid;
  wire [7:0]  beam_index;
  wire [31:0] beam_value;
  wire        id_done;
  wire [3:0]  id_slot;
  wire [2:0]  id_gain;

  bwe_dequant u_dequant (
    .clk         (core_clk),
    .reset       (core_reset),
    .kill        (id_abort),
    .in_valid    (parsed_valid),
    .in_beam     (parsed_beam),
    .in_exponent (parsed_exponent),
    .in_done     (parsed_done),
    .in_slot     (parsed_slot),
    .in_gain     (parsed_gain),
    .beam_valid  (beam_valid),
    .beam_index  (beam_index),
    .beam_value  (beam_value),
    .id_done     (id_done),
    .id_slot     (id_slot),
    .id_gain     (id_gain)
  );

  // grid
  wire         grid_valid;
  wire [3:0]   grid_slot;
  wire [2:0]   grid_gain;
  wire         grid_read_enable;
  wire [3:0]   grid_read_row;
  wire [1:0]   grid_read_butterfly;
  wire [127:0] grid_read_data;
  wire         grid_release;

  bwe_scatter u_scatter (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .beam_valid          (beam_valid),
    .beam_index          (beam_index),
    .beam_value          (beam_value),
    .id_done             (id_done),
    .id_slot             (id_slot),
    .id_gain             (id_gain),
    .id_abort            (id_abort),
    .fill_release        (fill_release),
    .grid_valid          (grid_valid),
    .grid_slot           (grid_slot),
    .grid_gain           (grid_gain),
    .grid_read_enable    (grid_read_enable),
    .grid_read_row       (grid_read_row),
    .grid_read_butterfly (grid_read_butterfly),
    .grid_read_data      (grid_read_data),
    .grid_release        (grid_release)
  );

  // row transforms
  wire         transpose_write_enable;
  wire [3:0]   transpose_write_row;
  wire [1:0]   transpose_write_k2;
  wire [127:0] transpose_write_data;
  wire         transpose_write_last;
  wire [3:0]   transpose_write_slot;
  wire [2:0]   transpose_write_gain;
  wire         transpose_write_ready;

  bwe_row_engine #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) u_row_engine (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .grid_valid             (grid_valid),
    .grid_slot              (grid_slot),
    .grid_gain              (grid_gain),
    .grid_read_enable       (grid_read_enable),
    .grid_read_row          (grid_read_row),
    .grid_read_butterfly    (grid_read_butterfly),
    .grid_read_data         (grid_read_data),
    .grid_release           (grid_release),
    .transpose_write_enable (transpose_write_enable),
    .transpose_write_row    (transpose_write_row),
    .transpose_write_k2     (transpose_write_k2),
    .transpose_write_data   (transpose_write_data),
    .transpose_write_last   (transpose_write_last),
    .transpose_write_slot   (transpose_write_slot),
    .transpose_write_gain   (transpose_write_gain),
    .transpose_write_ready  (transpose_write_ready)
  );

  // corner turn
  wire         transpose_valid;
  wire [3:0]   transpose_slot;
  wire [2:0]   transpose_gain;
  wire         transpose_read_enable;
  wire [2:0]   transpose_read_column;
  wire [1:0]   transpose_read_butterfly;
  wire         transpose_read_half;
  wire [127:0] transpose_read_data;
  wire         transpose_release;

  bwe_transpose u_transpose (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .write_enable   (transpose_write_enable),
    .write_row      (transpose_write_row),
    .write_k2       (transpose_write_k2),
    .write_data     (transpose_write_data),
    .write_last     (transpose_write_last),
    .write_slot     (transpose_write_slot),
    .write_gain     (transpose_write_gain),
    .write_ready    (transpose_write_ready),
    .read_valid     (transpose_valid),
    .read_slot      (transpose_slot),
    .read_gain      (transpose_gain),
    .read_enable    (transpose_read_enable),
    .read_column    (transpose_read_column),
    .read_butterfly (transpose_read_butterfly),
    .read_half      (transpose_read_half),
    .read_data      (transpose_read_data),
    .read_release   (transpose_release)
  );

  // column transforms
  wire         line_valid;
  wire         line_ready;
  wire [9:0]   line_address;
  wire [127:0] line_data;
  wire         line_last;

  bwe_column_engine #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) u_column_engine (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .scan_en                  (scan_en),
    .transpose_valid          (transpose_valid),
    .transpose_slot           (transpose_slot),
    .transpose_gain           (transpose_gain),
    .transpose_read_enable    (transpose_read_enable),
    .transpose_read_column    (transpose_read_column),
    .transpose_read_butterfly (transpose_read_butterfly),
    .transpose_read_half      (transpose_read_half),
    .transpose_read_data      (transpose_read_data),
    .transpose_release        (transpose_release),
    .line_valid               (line_valid),
    .line_ready               (line_ready),
    .line_address             (line_address),
    .line_data                (line_data),
    .line_last                (line_last)
  );

  // weight banks and beamformer port
  bwe_weights u_weights (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_address    (line_address),
    .line_data       (line_data),
    .line_last       (line_last),
    .id_written      (id_written),
    .id_written_slot (id_written_slot),
    .bf_req_valid    (bf_req_valid),
    .bf_req_addr     (bf_req_addr),
    .bf_rsp_valid    (bf_rsp_valid),
    .bf_rsp_data     (bf_rsp_data)
  );

endmodule
