module bwe_write_queue (
  input              clk,
  input              reset,
  input              scan_en,

  input              line_valid,
  output             line_ready,
  input      [9:0]   line_address,
  input      [127:0] line_data,
  input              line_last,

  input      [3:0]   read_pair_next,

  output reg [3:0]   write_enable,
  output     [31:0]  write_row,
  output     [511:0] write_data,

  output reg         id_written,
  output reg [3:0]   id_written_slot
);

  integer i;
  integer j;
  genvar k;
  genvar m;
  genvar p;

  reg  [3:0]   entry_valid;
  reg  [3:0]   entry_issued;
  wire [9:0]   entry_address [0:3];
  wire [127:0] entry_data [0:3];
  wire [3:0]   entry_tag;
  reg  [3:0]   older [0:3];
  reg  [3:0]   same_pair_older [0:3];
  reg  [3:0]   pair_select [0:3];

  reg          input_parity;
  reg          head_parity;
  reg  [1:0]   last_seen;
  reg  [3:0]   last_slot [0:1];

  wire [3:0]   entry_pair [0:3];
  wire [3:0]   free;
  wire [3:0]   allocate;
  wire [3:0]   load;
  wire [3:0]   waiting;
  wire [3:0]   pair_head;
  wire [3:0]   eligible;
  wire [3:0]   first;
  wire [3:0]   second;
  wire [3:0]   grant;
  wire [3:0]   head_pending;
  wire         accept;
  wire         head_done;

  // allocation
  assign free = ~entry_valid | entry_issued;
  assign allocate[0] = free[0];
  assign allocate[1] = free[1] & ~free[0];
  assign allocate[2] = free[2] & ~|free[1:0];
  assign allocate[3] = free[3] & ~|free[2:0];

  // an entry being written at this edge can take a new line at the same edge.
  // a third beam ID is held off until the oldest one is written, because the
  // entry tag is one bit.
  assign line_ready = |free & ~last_seen[input_parity];
  assign accept = line_valid & line_ready;
  assign load = allocate & {4{line_valid & ~last_seen[input_parity]}};

  // entries
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_entry
      wire         entry_clk;
      reg  [9:0]   address;
      reg  [127:0] data;
      reg  [3:0]   pair;
      reg          tag;

      bwe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        address <= line_address;
        data <= line_data;
        pair <= 4'b0001 << line_address[1:0];
        tag <= input_parity;
      end

      assign entry_address[k] = address;
      assign entry_data[k] = data;
      assign entry_pair[k] = pair;
      assign entry_tag[k] = tag;

      always @(posedge clk) begin
        if (reset) begin
          entry_valid[k] <= 1'b0;
          entry_issued[k] <= 1'b0;
        end
        else if (load[k]) begin
          entry_valid[k] <= 1'b1;
          entry_issued[k] <= 1'b0;
        end
        else if (entry_issued[k]) begin
          entry_valid[k] <= 1'b0;
          entry_issued[k] <= 1'b0;
        end
        else if (grant[k]) begin
          entry_issued[k] <= 1'b1;
        end
      end
    end
  endgenerate

  // age order, older[i][j] set when entry i is older than entry j.
  // the pair compare is made when a line is loaded to keep it off the issue path.
  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        if (reset) begin
          older[i][j] <= i < j;
          same_pair_older[i][j] <= 1'b0;
        end
        else if (load[i]) begin
          older[i][j] <= 1'b0;
          same_pair_older[i][j] <= 1'b0;
        end
        else if (load[j]) begin
          older[i][j] <= i != j;
          same_pair_older[i][j] <= i != j && entry_address[i][1:0] == line_address[1:0];
        end
      end
    end
  end

  // issue selection
  assign waiting = entry_valid & ~entry_issued;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_select
      wire [3:0] waiting_older;
      wire [3:0] eligible_older;
      wire       several_older;

      for (m = 0; m < 4; m = m + 1) begin : g_compare
        assign waiting_older[m] = waiting[m] & same_pair_older[m][k];
        assign eligible_older[m] = eligible[m] & older[m][k];
      end

      assign several_older = (eligible_older[0] & eligible_older[1])
                           | (eligible_older[0] & eligible_older[2])
                           | (eligible_older[0] & eligible_older[3])
                           | (eligible_older[1] & eligible_older[2])
                           | (eligible_older[1] & eligible_older[3])
                           | (eligible_older[2] & eligible_older[3]);

      // the oldest and the second oldest eligible entries are granted
      assign pair_head[k] = waiting[k] & ~|waiting_older;
      assign eligible[k] = pair_head[k] & ~|(entry_pair[k] & read_pair_next);
      assign first[k] = eligible[k] & ~|eligible_older;
      assign second[k] = eligible[k] & |eligible_older & ~several_older;
    end
  endgenerate

  assign grant = first | second;

  // issued lines, one per pair at most because only pair heads are granted
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      wire [3:0] pair_grant;

      for (k = 0; k < 4; k = k + 1) begin : g_match
        assign pair_grant[k] = grant[k] & entry_pair[k][p];
      end

      always @(posedge clk) begin
        if (reset) begin
          write_enable[p] <= 1'b0;
        end
        else begin
          write_enable[p] <= |pair_grant;
        end
        pair_select[p] <= pair_grant;
      end

      assign write_row[8*p +: 8] = ({8{pair_select[p][0]}} & entry_address[0][9:2])
                                 | ({8{pair_select[p][1]}} & entry_address[1][9:2])
                                 | ({8{pair_select[p][2]}} & entry_address[2][9:2])
                                 | ({8{pair_select[p][3]}} & entry_address[3][9:2]);
      assign write_data[128*p +: 128] = ({128{pair_select[p][0]}} & entry_data[0])
                                      | ({128{pair_select[p][1]}} & entry_data[1])
                                      | ({128{pair_select[p][2]}} & entry_data[2])
                                      | ({128{pair_select[p][3]}} & entry_data[3]);
    end
  endgenerate

  // beam ID completion
  assign head_pending = entry_valid & ~(entry_tag ^ {4{head_parity}});
  assign head_done = last_seen[head_parity] & ~|head_pending;

  always @(posedge clk) begin
    if (reset) begin
      input_parity <= 1'b0;
      head_parity <= 1'b0;
      last_seen <= 2'b00;
      id_written <= 1'b0;
    end
    else begin
      if (accept & line_last) begin
        input_parity <= ~input_parity;
        last_seen[input_parity] <= 1'b1;
      end
      if (head_done) begin
        head_parity <= ~head_parity;
        last_seen[head_parity] <= 1'b0;
      end
      id_written <= head_done;
    end
  end

  always @(posedge clk) begin
    if (accept & line_last) begin
      last_slot[input_parity] <= line_address[9:6];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      id_written_slot <= 4'd0;
    end
    else if (head_done) begin
      id_written_slot <= last_slot[head_parity];
    end
  end

endmodule
