module bwe_ingress (
  input  wire        clk,
  input  wire        fh_reset,
  input  wire        core_reset,

  input  wire [63:0] fh_tdata,
  input  wire        fh_tvalid,
  input  wire        fh_tlast,
  output wire        fh_tready,

  output wire        write_valid,
  output wire [64:0] write_data,
  input  wire        write_full
);

  wire side_reset = fh_reset | core_reset;

  reg        ready;
  reg        skid_valid;
  reg [64:0] skid_data;
  reg        packet_open;
  reg        discard;

  // every handshake at the port is seen here, also at the edge where a reset acts
  wire transfer = fh_tvalid & ready;
  wire keep = transfer & ~discard;
  wire hold = (keep | skid_valid) & write_full;

  // fifo write, the skid beat first
  assign write_valid = ~side_reset & (skid_valid | keep);
  assign write_data = skid_valid ? skid_data : {fh_tlast, fh_tdata};

  always @(posedge clk) begin
    if (side_reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= hold;
    end
  end

  always @(posedge clk) begin
    if (keep & write_full) begin
      skid_data <= {fh_tlast, fh_tdata};
    end
  end

  always @(posedge clk) begin
    if (side_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ~hold;
    end
  end

  assign fh_tready = ready;

  // packet tracker, cleared by the fronthaul reset only
  always @(posedge clk) begin
    if (fh_reset) begin
      packet_open <= 1'b0;
    end else if (transfer) begin
      packet_open <= ~fh_tlast;
    end
  end

  // a core reset cuts the open packet, so drop the rest of it up to its last beat
  always @(posedge clk) begin
    if (fh_reset) begin
      discard <= 1'b0;
    end else if (core_reset) begin
      discard <= transfer ? ~fh_tlast : packet_open;
    end else if (transfer & fh_tlast) begin
      discard <= 1'b0;
    end
  end

endmodule
