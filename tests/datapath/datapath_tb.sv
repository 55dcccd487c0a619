module datapath_tb;

  import bwe_reference_pkg::*;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          reset = 1'b1;
  reg          beam_valid = 1'b0;
  reg  [7:0]   beam_index = '0;
  reg  [31:0]  beam_value = '0;
  reg          id_done = 1'b0;
  reg  [3:0]   id_slot = '0;
  reg  [2:0]   id_gain = '0;
  reg          id_abort = 1'b0;
  wire         fill_release;
  reg          line_ready = 1'b1;
  wire         line_valid;
  wire [9:0]   line_address;
  wire [127:0] line_data;
  wire         line_last;

  wire         grid_valid;
  wire [3:0]   grid_slot;
  wire [2:0]   grid_gain;
  wire         grid_read_enable;
  wire [3:0]   grid_read_row;
  wire [1:0]   grid_read_butterfly;
  wire [127:0] grid_read_data;
  wire         grid_release;
  wire         write_enable;
  wire [3:0]   write_row;
  wire [1:0]   write_k2;
  wire [127:0] write_data;
  wire         write_last;
  wire [3:0]   write_slot;
  wire [2:0]   write_gain;
  wire         write_ready;
  wire         read_valid;
  wire [3:0]   read_slot;
  wire [2:0]   read_gain;
  wire         read_enable;
  wire [2:0]   read_column;
  wire [1:0]   read_butterfly;
  wire         read_half;
  wire [127:0] read_data;
  wire         read_release;

  bwe_scatter u_scatter (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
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

  bwe_row_engine #(.ENGINE_WIDTH(4)) u_row_engine (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .grid_valid             (grid_valid),
    .grid_slot              (grid_slot),
    .grid_gain              (grid_gain),
    .grid_read_enable       (grid_read_enable),
    .grid_read_row          (grid_read_row),
    .grid_read_butterfly    (grid_read_butterfly),
    .grid_read_data         (grid_read_data),
    .grid_release           (grid_release),
    .transpose_write_enable (write_enable),
    .transpose_write_row    (write_row),
    .transpose_write_k2     (write_k2),
    .transpose_write_data   (write_data),
    .transpose_write_last   (write_last),
    .transpose_write_slot   (write_slot),
    .transpose_write_gain   (write_gain),
    .transpose_write_ready  (write_ready)
  );

  bwe_transpose u_transpose (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_k2       (write_k2),
    .write_data     (write_data),
    .write_last     (write_last),
    .write_slot     (write_slot),
    .write_gain     (write_gain),
    .write_ready    (write_ready),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_gain      (read_gain),
    .read_enable    (read_enable),
    .read_column    (read_column),
    .read_butterfly (read_butterfly),
    .read_half      (read_half),
    .read_data      (read_data),
    .read_release   (read_release)
  );

  bwe_column_engine #(.ENGINE_WIDTH(4)) u_column_engine (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (1'b0),
    .transpose_valid          (read_valid),
    .transpose_slot           (read_slot),
    .transpose_gain           (read_gain),
    .transpose_read_enable    (read_enable),
    .transpose_read_column    (read_column),
    .transpose_read_butterfly (read_butterfly),
    .transpose_read_half      (read_half),
    .transpose_read_data      (read_data),
    .transpose_release        (read_release),
    .line_valid               (line_valid),
    .line_ready               (line_ready),
    .line_address             (line_address),
    .line_data                (line_data),
    .line_last                (line_last)
  );

  // beam IDs and their expected weights
  typedef struct {
    int      count;
    int      index [32];
    longint  value_re [32];
    longint  value_im [32];
    int      slot;
    int      gain;
  } beam_id_t;

  typedef struct {
    int      slot;
    int      gain;
    longint  weight_re [16][16];
    longint  weight_im [16][16];
  } weights_t;

  beam_id_t ids [$];
  weights_t expected [$];
  int       errors = 0;
  int       lines_checked = 0;
  int       ids_checked = 0;
  int       ready_percent = 100;
  int       beam_gap_percent = 0;
  int       abort_percent = 0;
  int       aborts = 0;

  // weights of one ID: rows over the column index, then columns over the row index
  function automatic weights_t expand(beam_id_t id);
    weights_t result;
    longint grid_re [16][16];
    longint grid_im [16][16];
    longint t_re [16][16];
    longint t_im [16][16];
    vector16 x_re, x_im, y_re, y_im;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        grid_re[r][c] = 0;
        grid_im[r][c] = 0;
      end
    end
    for (int b = 0; b < id.count; b++) begin
      grid_re[id.index[b] / 16][id.index[b] % 16] = id.value_re[b];
      grid_im[id.index[b] / 16][id.index[b] % 16] = id.value_im[b];
    end
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        x_re[c] = grid_re[r][c];
        x_im[c] = grid_im[r][c];
      end
      idft16(x_re, x_im, 0, y_re, y_im);
      for (int k = 0; k < 16; k++) begin
        t_re[r][k] = y_re[k];
        t_im[r][k] = y_im[k];
      end
    end
    for (int k = 0; k < 16; k++) begin
      for (int r = 0; r < 16; r++) begin
        x_re[r] = t_re[r][k];
        x_im[r] = t_im[r][k];
      end
      idft16(x_re, x_im, id.gain, y_re, y_im);
      for (int m = 0; m < 16; m++) begin
        result.weight_re[m][k] = y_re[m];
        result.weight_im[m][k] = y_im[m];
      end
    end
    result.slot = id.slot;
    result.gain = id.gain;
    return result;
  endfunction

  function automatic longint full_scale();
    automatic int kind = $urandom_range(0, 5);
    if (kind == 0) return 32767;
    if (kind == 1) return -32768;
    return $signed(16'($urandom));
  endfunction

  function automatic beam_id_t single_beam(int index, longint re, longint im, int slot, int gain);
    beam_id_t id;
    id.count = 1;
    id.index[0] = index;
    id.value_re[0] = re;
    id.value_im[0] = im;
    id.slot = slot;
    id.gain = gain;
    return id;
  endfunction

  function automatic beam_id_t random_id(int count);
    beam_id_t id;
    id.count = count;
    for (int b = 0; b < count; b++) begin
      // some repeated indices, so the later beam must win
      id.index[b] = ($urandom_range(0, 7) == 0 && b > 0) ? id.index[$urandom_range(0, b - 1)]
                                                         : $urandom_range(0, 255);
      id.value_re[b] = full_scale();
      id.value_im[b] = full_scale();
    end
    id.slot = $urandom_range(0, 15);
    id.gain = $urandom_range(0, 7);
    return id;
  endfunction

  // frontend model: one credit after reset, id_done uses it, fill_release returns it
  int credit = 1;
  always @(posedge clk) begin
    if (fill_release) begin
      if (credit != 0) begin
        $error("fill_release while the frontend holds its credit");
        errors++;
      end
      credit = 1;
    end
  end

  task automatic send_beam(int index, longint re, longint im);
    beam_valid = 1'b1;
    beam_index = 8'(index);
    beam_value = point(re, im);
    @(negedge clk);
    beam_valid = 1'b0;
    beam_index = 'x;
    beam_value = 'x;
    while ($urandom_range(0, 99) < beam_gap_percent) @(negedge clk);
  endtask

  initial begin
    beam_id_t id;
    beam_id_t junk;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    while (ids.size() > 0) begin
      id = ids.pop_front();
      while (credit == 0) @(negedge clk);
      // a partial ID that is dropped before this one
      if ($urandom_range(0, 99) < abort_percent) begin
        junk = random_id($urandom_range(1, 32));
        for (int b = 0; b < $urandom_range(1, junk.count); b++) begin
          send_beam(junk.index[b], junk.value_re[b], junk.value_im[b]);
        end
        // the abort may come with a beam that must be ignored
        if ($urandom_range(0, 1) == 1) begin
          beam_valid = 1'b1;
          beam_index = 8'($urandom);
          beam_value = $urandom;
        end
        id_abort = 1'b1;
        @(negedge clk);
        id_abort = 1'b0;
        beam_valid = 1'b0;
        aborts++;
      end
      for (int b = 0; b < id.count; b++) begin
        send_beam(id.index[b], id.value_re[b], id.value_im[b]);
      end
      expected.push_back(expand(id));
      id_done = 1'b1;
      id_slot = 4'(id.slot);
      id_gain = 3'(id.gain);
      credit = 0;
      @(negedge clk);
      id_done = 1'b0;
    end
  end

  // line sink
  always @(posedge clk) begin
    line_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  int line_count = 0;
  bit seen [64];
  int cycle = 0;
  int first_line [$];
  reg          held_valid = 1'b0;
  reg [9:0]    held_address;
  reg [127:0]  held_data;
  reg          held_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // a line waiting for line_ready must hold
    if (held_valid && (!line_valid || line_address != held_address || line_data != held_data
                       || line_last != held_last)) begin
      $error("line changed while line_ready was low");
      errors++;
    end
    held_valid <= line_valid & ~line_ready;
    held_address <= line_address;
    held_data <= line_data;
    held_last <= line_last;

    if (line_valid && line_ready) begin
      if (expected.size() == 0) begin
        $error("line %h with no beam ID expected", line_address);
        errors++;
      end else begin
        automatic weights_t w = expected[0];
        automatic int column = line_address[5:2];
        automatic int k2 = line_address[1:0];
        if (line_count == 0) first_line.push_back(cycle);
        if (line_address[9:6] != 4'(w.slot)) begin
          $error("ID %0d: line slot %0d, expected %0d", ids_checked, line_address[9:6], w.slot);
          errors++;
        end
        if (seen[line_address[5:0]]) begin
          $error("ID %0d: line %h twice", ids_checked, line_address);
          errors++;
        end
        seen[line_address[5:0]] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (line_data[32*j +: 32] != point(w.weight_re[k2 + 4*j][column], w.weight_im[k2 + 4*j][column])) begin
            if (errors < 20) $error("ID %0d line %h lane %0d: got %h expected %h", ids_checked, line_address, j,
                                    line_data[32*j +: 32],
                                    point(w.weight_re[k2 + 4*j][column], w.weight_im[k2 + 4*j][column]));
            errors++;
          end
        end
        lines_checked++;
        line_count++;
        if (line_last != (line_count == 64)) begin
          $error("ID %0d: line_last %0d on line %0d", ids_checked, line_last, line_count);
          errors++;
        end
        if (line_count == 64) begin
          line_count = 0;
          foreach (seen[i]) seen[i] = 1'b0;
          ids_checked++;
          void'(expected.pop_front());
        end
      end
    end
  end

  initial begin
    int total;
    int steady_first;
    int steady_ids;
    string test;
    if (!$value$plusargs("test=%s", test)) test = "single";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("beam_gap=%d", beam_gap_percent)) beam_gap_percent = 0;
    if (!$value$plusargs("abort=%d", abort_percent)) abort_percent = 0;

    if (test == "single") begin
      // one beam at each grid index, then the pairs 0xFF and 0xF3 back to back
      for (int index = 0; index < 256; index++) begin
        ids.push_back(single_beam(index, full_scale(), full_scale(), index % 16, $urandom_range(0, 7)));
      end
      for (int n = 0; n < 8; n++) begin
        ids.push_back(single_beam(8'hff, 32767, -32768, 1, 0));
        ids.push_back(single_beam(8'hf3, -32768, 32767, 2, 7));
      end
      ids.push_back(single_beam(0, 16384, 0, 3, 0));
    end else if (test == "random") begin
      for (int n = 0; n < 200; n++) begin
        ids.push_back(random_id($urandom_range(0, 32)));
      end
    end else if (test == "throughput") begin
      for (int n = 0; n < 40; n++) begin
        ids.push_back(random_id(32));
      end
    end else begin
      $fatal(1, "unknown test %s", test);
    end
    total = ids.size();

    wait (ids_checked == total);
    repeat (20) @(posedge clk);
    if (expected.size() != 0 || line_valid) begin
      $error("lines missing or extra");
      errors++;
    end
    $display("datapath %s: %0d IDs, %0d lines checked, %0d aborts, %0d errors, ready %0d%%, beam gap %0d%%",
             test, total, lines_checked, aborts, errors, ready_percent, beam_gap_percent);
    if (test == "throughput") begin
      // steady state: skip the first four IDs, measure over the rest
      steady_first = 4;
      steady_ids = first_line.size() - 1 - steady_first;
      $display("FIGURE id_cycles_datapath %0.2f over %0d IDs (first line of ID %0d at cycle %0d, of ID %0d at %0d)",
               real'(first_line[first_line.size() - 1] - first_line[steady_first]) / steady_ids, steady_ids,
               steady_first, first_line[steady_first], first_line.size() - 1, first_line[first_line.size() - 1]);
      for (int n = steady_first + 1; n < first_line.size(); n++) begin
        if (first_line[n] - first_line[n - 1] != 64) begin
          $error("ID %0d starts %0d cycles after the previous one", n, first_line[n] - first_line[n - 1]);
          errors++;
        end
      end
      $display("read issue to first line: %0d cycles", first_line[0] - first_read);
    end
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // latency of the whole datapath for the first ID
  int first_read = -1;
  always @(posedge clk) begin
    if (grid_read_enable && first_read < 0) first_read = cycle;
  end

  initial begin
    #5000000;
    $fatal(1, "timeout after %0d IDs", ids_checked);
  end

endmodule
