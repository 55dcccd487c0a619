`timescale 1ns/1ps

module bwe_tb;

  localparam int ENGINE_WIDTH = 4;
  localparam logic [31:0] BLOCK_ID = 32'h4257_4501;
  localparam int SHOWN_ERRORS = 25;

  // request classes at the beamformer port
  localparam int REQ_FORBIDDEN = 0;
  localparam int REQ_OPTIONAL = 1;
  localparam int REQ_MANDATORY = 2;

  // beamformer patterns
  localparam int BF_IDLE = 0;
  localparam int BF_SWEEP = 1;
  localparam int BF_RANDOM = 2;
  localparam int BF_PAIR = 3;
  localparam int BF_LINE = 4;
  localparam int BF_FOLLOW = 5;
  localparam int BF_HOLD = 6;

  // status sink patterns
  localparam int ST_READY = 0;
  localparam int ST_RANDOM = 1;
  localparam int ST_HOLD = 2;
  localparam int ST_BURSTY = 3;

  // header types and registers
  localparam int TYPE_ID = 1;
  localparam int TYPE_WRITE = 2;
  localparam int TYPE_READ = 3;
  localparam int REG_ID = 0;
  localparam int REG_GAIN = 1;
  localparam int REG_ENABLE = 2;
  localparam int REG_ACCEPTED = 3;
  localparam int REG_WRITTEN = 4;
  localparam int REG_ERRORS = 5;
  localparam int REG_STATUS = 6;

  class IdRec;
    int seq = 0;
    int slot = 0;
    int expo = 0;
    int gain = 0;
    int count = 0;
    int received = 0;
    int epoch = 0;
    int hpos = 0;
    int blocking_read = 0;
    bit dropped = 0;
    int verified = 0;
    bit seen[64];
    logic [127:0] lines[64];
    function new();
      for (int i = 0; i < 64; i++) begin
        seen[i] = 0;
        lines[i] = '0;
      end
    endfunction
  endclass

  class Packet;
    int seq = 0;
    logic [63:0] beats[$];
    bit resolve = 0;
    bit lost = 0;
    bit done = 0;
    bit abandoned = 0;
    bit applied = 0;
    int sent = 0;
    int falls_at_start = 0;
    int stalls = 0;
    real first_time = 0.0;
    real last_time = 0.0;
    bit has_given = 0;
    logic [127:0] given[];
    IdRec rec = null;
  endclass

  class StatusExp;
    int read_seq = 0;
    int packet_seq = 0;
    int addr = 0;
    logic [31:0] value = '0;
    int epoch = 0;
    int acc = 0;
    int w_lo = 0;
    int slot_at[$];
    bit optional = 0;
    bit resolve = 0;
    bit seen = 0;
    logic [31:0] seen_data = '0;
  endclass

  typedef struct {
    longint sample_edge;
    int slot;
    int hpos;
  } conf_event_t;

  typedef struct {
    bit valid;
    int addr;
    int cls;
    int epoch;
    longint sample_edge;
  } request_t;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real fh_period = 2.56;
  longint core_first_ps = 0;
  longint fh_first_ps = 0;
  bit settings_ready = 0;
  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  // ports
  logic core_clk = 0;
  logic fh_clk = 0;
  logic core_rst_n = 0;
  logic fh_rst_n = 0;
  logic [63:0] fh_tdata = '0;
  logic fh_tvalid = 0;
  logic fh_tlast = 0;
  wire fh_tready;
  logic bf_req_valid = 0;
  logic [9:0] bf_req_addr = '0;
  wire bf_rsp_valid;
  wire [127:0] bf_rsp_data;
  wire [31:0] st_tdata;
  wire st_tvalid;
  wire st_tlast;
  logic st_tready = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  bwe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fh_clk(fh_clk),
    .fh_rst_n(fh_rst_n),
    .fh_tdata(fh_tdata),
    .fh_tvalid(fh_tvalid),
    .fh_tlast(fh_tlast),
    .fh_tready(fh_tready),
    .bf_req_valid(bf_req_valid),
    .bf_req_addr(bf_req_addr),
    .bf_rsp_valid(bf_rsp_valid),
    .bf_rsp_data(bf_rsp_data),
    .st_tdata(st_tdata),
    .st_tvalid(st_tvalid),
    .st_tlast(st_tlast),
    .st_tready(st_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // decoder, beamformer and status sink state
  Packet tx_q[$];
  Packet dec_packet = null;
  int dec_beat = 0;
  bit dec_presenting = 0;
  int dec_gap_pct = 0;
  logic tready_at_drive = 0;
  logic [1:0] pins_at_drive = 2'b00;

  request_t bf_pipe[$];
  int bf_mode = BF_IDLE;
  int bf_pct = 50;
  int bf_pair = 0;
  int bf_line = 0;
  int bf_follow_slot = 0;
  int bf_follow_word = 0;
  int bf_step = 0;
  int bf_gap = 0;
  int sweep_addr = 0;
  int sweep_count = 0;
  int st_mode = ST_READY;
  int st_pct = 50;
  int st_burst = 0;
  bit st_hold = 0;
  logic [31:0] st_hold_data = '0;
  int tready_low_run = 0;

  // errors
  int error_total = 0;
  bit trace = 0;

  function automatic void fail(string text);
    error_total++;
    if (error_total <= SHOWN_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_total == SHOWN_ERRORS)
      $display("ERROR: further errors are counted but not shown");
  endfunction

  function automatic void abort(string text);
    fail(text);
    $display("BENCH FAIL: %0d errors, stopped", error_total);
    $finish;
  endfunction

  // random numbers
  function automatic longint unsigned rnd64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rnd(int n);
    return int'(rnd64() % longint'(n));
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + rnd(high - low + 1);
  endfunction

  // clocks
  initial begin
    wait (settings_ready);
    #(core_first_ps / 1000.0);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    wait (settings_ready);
    #(fh_first_ps / 1000.0);
    forever begin
      fh_clk = 1;
      #(fh_period / 2.0);
      fh_clk = 0;
      #(fh_period / 2.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint edge_distance(longint t, longint first, longint half);
    longint offset;
    longint rest;
    if (t < first) return first - t;
    offset = t - first;
    rest = offset % half;
    return rest < half - rest ? rest : half - rest;
  endfunction

  // reset pin changes keep 4 ps away from every clock edge so no edge races them
  function automatic longint safe_ps(longint t);
    longint core_half = longint'(core_period * 500.0);
    longint fh_half = longint'(fh_period * 500.0);
    longint candidate = t;
    for (int i = 0; i < 200; i++) begin
      if (edge_distance(candidate, core_first_ps, core_half) >= 4 && edge_distance(candidate, fh_first_ps, fh_half) >= 4)
        return candidate;
      candidate += 3;
    end
    return candidate;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now = now_ps();
    if (t > now) #((t - now) / 1000.0);
  endtask

  // reference arithmetic

  int twiddle_re[10] = '{16384, 15137, 11585, 6270, 0, 0, -11585, 0, 0, -15137};
  int twiddle_im[10] = '{0, 6270, 11585, 15137, 16384, 0, 11585, 0, 0, -6270};

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic void rotate(input longint re, input longint im, input int quarter, output longint out_re, output longint out_im);
    case (quarter & 3)
      0: begin out_re = re; out_im = im; end
      1: begin out_re = -im; out_im = re; end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endfunction

  longint idft_in_re[16];
  longint idft_in_im[16];
  longint idft_out_re[16];
  longint idft_out_im[16];

  function automatic void idft16(int gain);
    longint y_re[4][4];
    longint y_im[4][4];
    longint z_re[4][4];
    longint z_im[4][4];
    longint a_re;
    longint a_im;
    longint p_re;
    longint p_im;
    longint v_re;
    longint v_im;
    int m;
    for (int n1 = 0; n1 < 4; n1++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        y_re[n1][k2] = 0;
        y_im[n1][k2] = 0;
        for (int n2 = 0; n2 < 4; n2++) begin
          rotate(idft_in_re[n1 + 4 * n2], idft_in_im[n1 + 4 * n2], n2 * k2, a_re, a_im);
          y_re[n1][k2] += a_re;
          y_im[n1][k2] += a_im;
        end
      end
    end
    for (int n1 = 0; n1 < 4; n1++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        m = n1 * k2;
        p_re = y_re[n1][k2] * twiddle_re[m] - y_im[n1][k2] * twiddle_im[m];
        p_im = y_re[n1][k2] * twiddle_im[m] + y_im[n1][k2] * twiddle_re[m];
        z_re[n1][k2] = (p_re + 32768) >>> 16;
        z_im[n1][k2] = (p_im + 32768) >>> 16;
      end
    end
    for (int k2 = 0; k2 < 4; k2++) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        v_re = 0;
        v_im = 0;
        for (int n1 = 0; n1 < 4; n1++) begin
          rotate(z_re[n1][k2], z_im[n1][k2], n1 * k1, a_re, a_im);
          v_re += a_re;
          v_im += a_im;
        end
        idft_out_re[k2 + 4 * k1] = sat16(((v_re <<< gain) + 2) >>> 2);
        idft_out_im[k2 + 4 * k1] = sat16(((v_im <<< gain) + 2) >>> 2);
      end
    end
  endfunction

  function automatic logic [25:0] beam_word(int index, int i_mantissa, int q_mantissa);
    logic [8:0] i_bits = i_mantissa[8:0];
    logic [8:0] q_bits = q_mantissa[8:0];
    return {q_bits, i_bits, index[7:0]};
  endfunction

  // beams are taken from the beats as the parser sees them
  function automatic void compute_lines(IdRec rec, Packet packet);
    longint grid_re[16][16];
    longint grid_im[16][16];
    longint rows_re[16][16];
    longint rows_im[16][16];
    longint weight_re[16][16];
    longint weight_im[16][16];
    logic [25:0] beam;
    logic [63:0] beat;
    int index;
    int row;
    int column;
    int line;
    int element_row;
    logic [15:0] part_re;
    logic [15:0] part_im;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        grid_re[r][c] = 0;
        grid_im[r][c] = 0;
      end
    end
    for (int b = 0; b < rec.received; b++) begin
      beat = packet.beats[1 + b / 2];
      beam = (b % 2 == 0) ? beat[25:0] : beat[57:32];
      index = beam[7:0];
      row = index >> 4;
      column = index & 15;
      grid_re[row][column] = sat16(longint'($signed(beam[16:8])) <<< rec.expo);
      grid_im[row][column] = sat16(longint'($signed(beam[25:17])) <<< rec.expo);
    end

    // row engine over the column index
    for (int r = 0; r < 16; r++) begin
      for (int n = 0; n < 16; n++) begin
        idft_in_re[n] = grid_re[r][n];
        idft_in_im[n] = grid_im[r][n];
      end
      idft16(0);
      for (int k = 0; k < 16; k++) begin
        rows_re[r][k] = idft_out_re[k];
        rows_im[r][k] = idft_out_im[k];
      end
    end

    // column engine over the row index
    for (int k = 0; k < 16; k++) begin
      for (int n = 0; n < 16; n++) begin
        idft_in_re[n] = rows_re[n][k];
        idft_in_im[n] = rows_im[n][k];
      end
      idft16(rec.gain);
      for (int m = 0; m < 16; m++) begin
        weight_re[m][k] = idft_out_re[m];
        weight_im[m][k] = idft_out_im[m];
      end
    end

    // line map {column, k2}, lane j holds row k2 + 4 j
    for (int c = 0; c < 16; c++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        line = c * 4 + k2;
        for (int j = 0; j < 4; j++) begin
          element_row = k2 + 4 * j;
          part_re = weight_re[element_row][c][15:0];
          part_im = weight_im[element_row][c][15:0];
          rec.lines[line][32 * j +: 32] = {part_im, part_re};
        end
      end
    end
  endfunction

  // register model and scoreboard

  int model_gain = 0;
  logic [15:0] model_enable = 16'hffff;
  int model_accepted = 0;
  int model_errors[4] = '{0, 0, 0, 0};
  IdRec acc_list[$];
  int conf_count = 0;
  int epoch = 0;
  int read_seq_last = 0;
  int read_done = 0;
  bit last_status_idle = 0;
  StatusExp exp_q[$];
  Packet unsettled[$];
  Packet tail[$];
  IdRec ids[$];
  int hist[16][$];
  int conf_pos[16];
  int barrier[16];
  conf_event_t conf_events[$];
  logic [127:0] line_val[1024];
  int line_pos[1024];
  bit line_known[1024];
  int line_epoch[1024];
  int packet_count = 0;
  int packets_lost = 0;
  int lines_checked = 0;
  int beats_checked = 0;

  function automatic void model_init();
    for (int s = 0; s < 16; s++) begin
      conf_pos[s] = -1;
      barrier[s] = 0;
    end
    for (int a = 0; a < 1024; a++) begin
      line_val[a] = '0;
      line_pos[a] = -1;
      line_known[a] = 0;
      line_epoch[a] = -1;
    end
  endfunction

  function automatic void count_error(int which);
    if (model_errors[which] < 255) model_errors[which]++;
  endfunction

  function automatic logic [31:0] errors_word();
    return {model_errors[3][7:0], model_errors[2][7:0], model_errors[1][7:0], model_errors[0][7:0]};
  endfunction

  function automatic logic [31:0] register_value(int addr);
    case (addr)
      REG_ID: return BLOCK_ID;
      REG_GAIN: return 32'(model_gain);
      REG_ENABLE: return {16'h0, model_enable};
      REG_ACCEPTED: return 32'(model_accepted);
      REG_ERRORS: return errors_word();
      default: return 32'h0;
    endcase
  endfunction

  function automatic void apply_packet(Packet packet);
    logic [63:0] header = packet.beats[0];
    int kind = header[63:60];
    int count;
    int slot;
    IdRec rec;
    StatusExp wanted;
    case (kind)
      TYPE_ID: begin
        count = header[13:8];
        slot = header[3:0];
        if (count > 32) begin
          count_error(0);
        end else if (!model_enable[slot]) begin
          count_error(1);
        end else begin
          rec = new();
          rec.seq = ids.size();
          rec.slot = slot;
          rec.expo = header[7:4];
          rec.gain = model_gain;
          rec.count = count;
          rec.received = count < 2 * (packet.beats.size() - 1) ? count : 2 * (packet.beats.size() - 1);
          rec.epoch = epoch;
          rec.blocking_read = read_seq_last;
          if (rec.received < count) count_error(2);
          compute_lines(rec, packet);
          if (packet.has_given) begin
            for (int w = 0; w < 64; w++) begin
              if (rec.lines[w] !== packet.given[w])
                fail($sformatf("bench reference and model vector differ: slot %0d line %0d, bench %h, vector %h",
                               slot, w, rec.lines[w], packet.given[w]));
            end
          end
          rec.hpos = hist[slot].size();
          hist[slot].push_back(rec.seq);
          ids.push_back(rec);
          acc_list.push_back(rec);
          packet.rec = rec;
          model_accepted++;
        end
      end
      TYPE_WRITE: begin
        if (header[7:0] == REG_GAIN) model_gain = header[18:16];
        if (header[7:0] == REG_ENABLE) model_enable = header[31:16];
      end
      TYPE_READ: begin
        wanted = new();
        read_seq_last++;
        wanted.read_seq = read_seq_last;
        wanted.packet_seq = packet.seq;
        wanted.addr = header[7:0];
        wanted.value = register_value(header[7:0]);
        wanted.epoch = epoch;
        wanted.acc = model_accepted;
        wanted.w_lo = conf_count;
        wanted.resolve = packet.resolve;
        for (int w = conf_count; w <= model_accepted; w++)
          wanted.slot_at.push_back(w == 0 ? 0 : acc_list[w - 1].slot);
        exp_q.push_back(wanted);
      end
      default: count_error(3);
    endcase
  endfunction

  // a write, read or undefined packet may act once its header is in, a beam ID only at its fh_tlast
  function automatic void header_taken(Packet packet);
    logic [63:0] header = packet.beats[0];
    if (header[63:60] == TYPE_ID || packet.lost) return;
    packet.applied = 1;
    apply_packet(packet);
    unsettled.push_back(packet);
  endfunction

  function automatic void port_complete(Packet packet);
    packet.done = 1;
    if (packet.lost) begin
      packets_lost++;
      return;
    end
    if (packet.applied) return;
    packet.applied = 1;
    apply_packet(packet);
    unsettled.push_back(packet);
  endfunction

  // a status beat shows that every packet up to its read reached the parser
  function automatic void settle_up_to(int packet_seq);
    while (unsettled.size() > 0 && unsettled[0].seq <= packet_seq) void'(unsettled.pop_front());
  endfunction

  function automatic void confirm_written(int written, longint sample_edge);
    conf_event_t event_entry;
    for (int i = conf_count; i < written && i < acc_list.size(); i++) begin
      event_entry.sample_edge = sample_edge;
      event_entry.slot = acc_list[i].slot;
      event_entry.hpos = acc_list[i].hpos;
      conf_events.push_back(event_entry);
    end
    if (written > conf_count) conf_count = written;
  endfunction

  function automatic void resolve_tail(StatusExp wanted, logic [31:0] data);
    int missing = int'(wanted.value) - int'(data);
    IdRec rec;
    if (missing < 0 || missing > tail.size()) begin
      fail($sformatf("IDS_ACCEPTED after a fronthaul reset is %0d, expected %0d less up to %0d beam IDs lost in the FIFO",
                     data, wanted.value, tail.size()));
      tail.delete();
      return;
    end
    for (int i = tail.size() - missing; i < tail.size(); i++) begin
      rec = tail[i].rec;
      rec.dropped = 1;
      for (int k = acc_list.size() - 1; k >= 0; k--) begin
        if (acc_list[k] == rec) begin
          acc_list.delete(k);
          break;
        end
      end
      model_accepted--;
      for (int w = 0; w < 64; w++) begin
        if (rec.seen[w]) fail($sformatf("slot %0d line %0d held a beam ID that the parser never received", rec.slot, w));
      end
    end
    tail.delete();
  endfunction

  function automatic void check_status_beat(StatusExp wanted, logic [31:0] data, longint sample_edge);
    int low;
    int written;
    bit found;
    beats_checked++;
    if (wanted.epoch == epoch) settle_up_to(wanted.packet_seq);
    if (wanted.resolve) begin
      resolve_tail(wanted, data);
      return;
    end
    low = wanted.w_lo;
    if (wanted.epoch == epoch && conf_count > low) low = conf_count;
    if (wanted.addr == REG_WRITTEN) begin
      written = int'(data);
      if (written < low || written > wanted.acc)
        fail($sformatf("IDS_WRITTEN read %0d, expected %0d to %0d", written, low, wanted.acc));
      else if (wanted.epoch == epoch && !wanted.optional)
        confirm_written(written, sample_edge);
      return;
    end
    if (wanted.addr == REG_STATUS) begin
      if (data[31:8] != 0 || data[3:1] != 0) fail($sformatf("STATUS read %h has bits set outside 0 and 7:4", data));
      if (data[0] == 0) begin
        if (data[7:4] != wanted.slot_at[wanted.acc - wanted.w_lo])
          fail($sformatf("STATUS read %h with no beam ID in flight, expected slot %0d of the last one written",
                         data, wanted.slot_at[wanted.acc - wanted.w_lo]));
        if (wanted.epoch == epoch && !wanted.optional) begin
          confirm_written(wanted.acc, sample_edge);
          last_status_idle = 1;
        end
      end else begin
        last_status_idle = 0;
        found = 0;
        for (int w = low; w < wanted.acc; w++) begin
          if (data[7:4] == wanted.slot_at[w - wanted.w_lo]) found = 1;
        end
        if (!found) fail($sformatf("STATUS read %h, but IDS_ACCEPTED is %0d and at least %0d beam IDs are written", data, wanted.acc, low));
      end
      return;
    end
    if (data !== wanted.value)
      fail($sformatf("register 0x%02h read %h, expected %h", wanted.addr, data, wanted.value));
  endfunction

  function automatic void apply_conf_events(longint upto);
    conf_event_t event_entry;
    while (conf_events.size() > 0 && conf_events[0].sample_edge <= upto) begin
      event_entry = conf_events.pop_front();
      if (event_entry.hpos > conf_pos[event_entry.slot]) conf_pos[event_entry.slot] = event_entry.hpos;
    end
  endfunction

  // a response is the line the slot held, or a line of a later beam ID of that slot,
  // never older than the last one IDS_WRITTEN has counted
  function automatic void check_line(int addr, logic [127:0] data, request_t request);
    int slot = addr >> 6;
    int word = addr & 63;
    int low;
    int found = -1;
    bit old_allowed;
    IdRec rec;
    lines_checked++;
    apply_conf_events(request.sample_edge);
    old_allowed = line_pos[addr] >= conf_pos[slot];
    if (old_allowed && line_known[addr] && data === line_val[addr]) begin
      line_epoch[addr] = request.epoch;
      return;
    end
    low = line_pos[addr] + 1;
    if (conf_pos[slot] > low) low = conf_pos[slot];
    for (int h = low; h < hist[slot].size(); h++) begin
      rec = ids[hist[slot][h]];
      if (rec.dropped) continue;
      if (rec.blocking_read > read_done) continue;
      if (line_epoch[addr] == request.epoch && request.epoch == epoch && h < barrier[slot]) continue;
      if (rec.lines[word] === data) begin
        found = h;
        break;
      end
    end
    if (found >= 0) begin
      rec = ids[hist[slot][found]];
      line_pos[addr] = found;
      line_val[addr] = data;
      line_known[addr] = 1;
      line_epoch[addr] = request.epoch;
      if (!rec.seen[word]) begin
        rec.seen[word] = 1;
        rec.verified++;
      end
      return;
    end
    if (old_allowed && !line_known[addr]) begin
      line_known[addr] = 1;
      line_val[addr] = data;
      line_epoch[addr] = request.epoch;
      return;
    end
    if (conf_pos[slot] >= 0 && conf_pos[slot] > line_pos[addr])
      fail($sformatf("line %03h (slot %0d) read %h, expected %h of beam ID %0d", addr, slot, data,
                     ids[hist[slot][conf_pos[slot]]].lines[word], hist[slot][conf_pos[slot]]));
    else if (hist[slot].size() > 0)
      fail($sformatf("line %03h (slot %0d) read %h, expected %h or a line of a later beam ID (newest %h)", addr, slot, data,
                     line_val[addr], ids[hist[slot][hist[slot].size() - 1]].lines[word]));
    else
      fail($sformatf("line %03h (slot %0d) read %h, expected %h", addr, slot, data, line_val[addr]));
  endfunction

  // reset bookkeeping

  int core_fall_count = 0;
  longint core_edges = 0;
  longint fh_edges = 0;
  int core_since_fall = 0;
  int core_since_rise = 1000000;
  int fh_since_core_fall = 0;
  int fh_since_core_rise = 1000000;
  int fh_since_fh_fall = 0;
  int fh_since_fh_rise = 1000000;
  bit tready_back = 0;
  bit core_garbage = 1;
  int resets_done = 0;

  function automatic void on_core_fall();
    request_t entry;
    for (int i = 0; i < exp_q.size(); i++) exp_q[i].optional = 1;
    for (int i = 0; i < bf_pipe.size(); i++) begin
      if (bf_pipe[i].cls == REQ_MANDATORY) bf_pipe[i].cls = REQ_OPTIONAL;
    end
    epoch++;
    for (int s = 0; s < 16; s++) barrier[s] = hist[s].size();
    model_gain = 0;
    model_enable = 16'hffff;
    model_accepted = 0;
    for (int i = 0; i < 4; i++) model_errors[i] = 0;
    acc_list.delete();
    conf_count = 0;
    unsettled.delete();
    tail.delete();
    if (read_seq_last > read_done) read_done = read_seq_last;
    st_hold = 0;
  endfunction

  // packets not yet known to have reached the parser must be whole beam IDs,
  // so that IDS_ACCEPTED read afterwards tells which of them were received
  function automatic void on_fh_fall();
    if (!core_rst_n) return;
    tail.delete();
    for (int i = 0; i < unsettled.size(); i++) begin
      if (unsettled[i].rec == null || unsettled[i].rec.received < unsettled[i].rec.count)
        fail("bench: a packet other than a whole beam ID was unsettled at a fronthaul reset");
      else
        tail.push_back(unsettled[i]);
    end
    unsettled.delete();
  endfunction

  function automatic bit exp_all_seen();
    for (int i = 0; i < exp_q.size(); i++) begin
      if (!exp_q[i].seen) return 0;
    end
    return 1;
  endfunction

  task automatic core_fall();
    core_rst_n = 0;
    core_fall_count++;
    core_since_fall = 0;
    fh_since_core_fall = 0;
    on_core_fall();
  endtask

  task automatic core_rise();
    core_rst_n = 1;
    core_since_rise = 0;
    fh_since_core_rise = 0;
    resets_done++;
  endtask

  task automatic fh_fall();
    fh_rst_n = 0;
    fh_since_fh_fall = 0;
    on_fh_fall();
  endtask

  task automatic fh_rise();
    fh_rst_n = 1;
    fh_since_fh_rise = 0;
    fh_tvalid = 0;
    resets_done++;
  endtask

  // both pins in ps from now; a length of 0 leaves that pin alone
  task automatic reset_pulse(longint core_delay, longint core_length, longint fh_delay, longint fh_length);
    longint start = now_ps();
    fork
      begin
        if (core_length > 0) begin
          wait_until_ps(safe_ps(start + core_delay));
          core_fall();
          wait_until_ps(safe_ps(now_ps() + core_length));
          core_rise();
        end
      end
      begin
        if (fh_length > 0) begin
          wait_until_ps(safe_ps(start + fh_delay));
          fh_fall();
          wait_until_ps(safe_ps(now_ps() + fh_length));
          fh_rise();
        end
      end
    join
  endtask

  // decoder on fh_clk


  always @(negedge fh_clk) begin
    tready_at_drive = fh_tready;
    pins_at_drive = {core_rst_n, fh_rst_n};
    if (!fh_rst_n) begin
      if (dec_packet != null) dec_packet.abandoned = 1;
      dec_packet = null;
      dec_presenting = 0;
      fh_tvalid = rnd(2) != 0;
      fh_tlast = rnd(2) != 0;
      fh_tdata = rnd64();
    end else if (!dec_presenting) begin
      if (dec_packet == null && tx_q.size() > 0) begin
        dec_packet = tx_q.pop_front();
        dec_beat = 0;
      end
      if (dec_packet != null && rnd(100) >= dec_gap_pct) begin
        fh_tdata = dec_packet.beats[dec_beat];
        fh_tlast = dec_beat == dec_packet.beats.size() - 1;
        fh_tvalid = 1;
        dec_presenting = 1;
      end else begin
        fh_tvalid = 0;
        fh_tlast = rnd(2) != 0;
        fh_tdata = rnd64();
      end
    end
  end

  always @(posedge fh_clk) begin
    fh_edges++;
    fh_since_core_fall++;
    fh_since_core_rise++;
    fh_since_fh_fall++;
    fh_since_fh_rise++;
    check_tready();
    if (dec_presenting && fh_tvalid && dec_packet != null) begin
      if (fh_tready) beat_transferred();
      else dec_packet.stalls++;
    end
  end

  // fh_tready is 0 from the 4th edge after a fall until the side has left reset after the rise
  function automatic void check_tready();
    bit must_be_low = 0;
    int since_later_rise;
    if (fh_edges > 1 && pins_at_drive == {core_rst_n, fh_rst_n} && fh_tready !== tready_at_drive)
      fail("fh_tready changed between fh_clk edges, after the decoder drove fh_tvalid");
    if (!core_rst_n && fh_since_core_fall >= 5) must_be_low = 1;
    if (!fh_rst_n && fh_since_fh_fall >= 5) must_be_low = 1;
    if (core_rst_n && fh_since_core_rise == 1) must_be_low = 1;
    if (fh_rst_n && fh_since_fh_rise == 1) must_be_low = 1;
    if (must_be_low && fh_tready !== 1'b0)
      fail($sformatf("fh_tready is %b during a reset (fh edges since core fall %0d, since fronthaul fall %0d)",
                     fh_tready, fh_since_core_fall, fh_since_fh_fall));
    if (core_rst_n && fh_rst_n) begin
      since_later_rise = fh_since_core_rise < fh_since_fh_rise ? fh_since_core_rise : fh_since_fh_rise;
      if (fh_tready === 1'b1) tready_back = 1;
      else if (!tready_back && since_later_rise == 16) fail("fh_tready still low 16 fh_clk edges after both resets ended");
    end else begin
      tready_back = 0;
    end
  endfunction

  function automatic void beat_transferred();
    Packet packet = dec_packet;
    if (packet.sent == 0) begin
      packet.first_time = $realtime;
      packet.falls_at_start = core_fall_count;
    end
    if (!core_rst_n || !fh_rst_n) packet.lost = 1;
    packet.sent++;
    if (packet.sent == 1) header_taken(packet);
    dec_presenting = 0;
    if (trace) $display("%0.3f beat %0d/%0d of packet %0d: %h%s", $realtime, packet.sent, packet.beats.size(), packet.seq,
                        fh_tdata, packet.lost ? " (lost)" : "");
    if (packet.sent == packet.beats.size()) begin
      packet.last_time = $realtime;
      if (packet.falls_at_start != core_fall_count) packet.lost = 1;
      dec_packet = null;
      port_complete(packet);
    end else begin
      dec_beat++;
    end
  endfunction

  // beamformer and status sink on core_clk


  always @(negedge core_clk) begin
    scan_in = 20'(rnd64());
    if (core_garbage) begin
      bf_req_valid = rnd(2) != 0;
      bf_req_addr = 10'(rnd(1024));
      st_tready = rnd(2) != 0;
    end else begin
      drive_beamformer();
      drive_status_sink();
    end
  end

  function automatic void drive_beamformer();
    bf_req_addr = 10'(rnd(1024));
    case (bf_mode)
      BF_SWEEP: begin
        bf_req_valid = 1;
        bf_req_addr = 10'(sweep_addr);
        sweep_addr = (sweep_addr + 1) % 1024;
        sweep_count++;
      end
      BF_RANDOM: bf_req_valid = rnd(100) < bf_pct;
      BF_PAIR: begin
        bf_req_valid = 1;
        bf_req_addr = {8'(rnd(256)), 2'(bf_pair)};
      end
      BF_LINE: begin
        bf_req_valid = rnd(100) < bf_pct;
        bf_req_addr = 10'(bf_line);
      end
      BF_FOLLOW: begin
        bf_req_valid = 1;
        bf_req_addr = {4'(bf_follow_slot), 6'(bf_follow_word)};
        bf_follow_word = (bf_follow_word + 1) % 64;
      end
      BF_HOLD: begin
        if (bf_gap > 0) begin
          bf_req_valid = 0;
          bf_gap--;
        end else begin
          if (bf_step == 0) bf_pair = rnd(4);
          bf_req_valid = bf_step != 8;
          bf_req_addr = {8'(rnd(256)), 2'(bf_step == 9 ? bf_pair + 1 : bf_pair)};
          bf_step++;
          if (bf_step == 11) begin
            bf_step = 0;
            bf_gap = rnd_range(8, 24);
          end
        end
      end
      default: bf_req_valid = 0;
    endcase
  endfunction

  function automatic void drive_status_sink();
    case (st_mode)
      ST_RANDOM: st_tready = rnd(100) < st_pct;
      ST_HOLD: st_tready = 0;
      ST_BURSTY: begin
        if (st_burst == 0) begin
          st_tready = !st_tready;
          st_burst = st_tready ? rnd_range(1, 8) : rnd_range(1, 60);
        end
        st_burst--;
      end
      default: st_tready = 1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    core_edge_at = $realtime;
    core_edges++;
    core_since_fall++;
    core_since_rise++;
    monitor_beamformer();
    monitor_status();
    if (fh_tready === 1'b0) tready_low_run++;
    else tready_low_run = 0;
  end

  // bank writes

  realtime core_edge_at = 0.0;
  bit banks_attached = 0;
  int pair_write_cycles[3] = '{0, 0, 0};

  always @(negedge core_clk) check_bank_writes();

  // at most two pairs a cycle, never the pair being read, both halves of a line at one row.
  // a request sampled at edge k reads its pair at edge k + 2.
  function automatic void check_bank_writes();
    int read_pair = -1;
    int read_addr = 0;
    int pairs = 0;
    bit low_written;
    bit high_written;
    if (core_rst_n !== 1'b1 || core_since_rise <= 3) return;
    if (!banks_attached) begin
      banks_attached = 1;
      for (int b = 0; b < 8; b++) begin
        if (bwe_bank_pins::attached[b] != 1)
          abort($sformatf("bank watch: bank %0d has %0d macro models, expected one", b, bwe_bank_pins::attached[b]));
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (bwe_bank_pins::sampled_at[b] != core_edge_at)
        fail($sformatf("bank watch: bank %0d pins not sampled at the core_clk edge at %0.3f ns", b, core_edge_at));
      else if ($isunknown({bwe_bank_pins::chip_enable[b], bwe_bank_pins::write_enable[b]}))
        fail($sformatf("bank %0d chip and write enables are %b%b", b, bwe_bank_pins::chip_enable[b], bwe_bank_pins::write_enable[b]));
    end
    foreach (bf_pipe[i]) begin
      if (bf_pipe[i].sample_edge == core_edges - 2 && bf_pipe[i].valid === 1'b1) begin
        read_addr = bf_pipe[i].addr;
        read_pair = read_addr & 3;
      end
    end
    for (int p = 0; p < 4; p++) begin
      low_written = bwe_bank_pins::chip_enable[2 * p] === 1'b1 && bwe_bank_pins::write_enable[2 * p] === 1'b1;
      high_written = bwe_bank_pins::chip_enable[2 * p + 1] === 1'b1 && bwe_bank_pins::write_enable[2 * p + 1] === 1'b1;
      if (!low_written && !high_written) continue;
      pairs++;
      if (low_written != high_written)
        fail($sformatf("pair %0d written in bank %0d alone", p, low_written ? 2 * p : 2 * p + 1));
      else if (bwe_bank_pins::row[2 * p] !== bwe_bank_pins::row[2 * p + 1])
        fail($sformatf("pair %0d halves written at rows %h and %h", p, bwe_bank_pins::row[2 * p], bwe_bank_pins::row[2 * p + 1]));
      if (p == read_pair)
        fail($sformatf("pair %0d written in the cycle that reads line %03h from it", p, read_addr));
    end
    if (pairs > 2) fail($sformatf("%0d bank pairs written in one cycle", pairs));
    else pair_write_cycles[pairs]++;
  endfunction

  // a request sampled at edge k is answered at edge k + 4
  function automatic void monitor_beamformer();
    request_t request;
    request_t oldest;
    if (bf_pipe.size() == 4) begin
      oldest = bf_pipe.pop_front();
      if (!oldest.valid || oldest.cls == REQ_FORBIDDEN) begin
        if (bf_rsp_valid !== 1'b0)
          fail($sformatf("bf_rsp_valid is %b with no request answerable four edges before", bf_rsp_valid));
      end else if (oldest.cls == REQ_MANDATORY) begin
        if (bf_rsp_valid !== 1'b1)
          fail($sformatf("no response to the request for line %03h sampled four edges before", oldest.addr));
        else
          check_line(oldest.addr, bf_rsp_data, oldest);
      end else if (bf_rsp_valid === 1'b1) begin
        check_line(oldest.addr, bf_rsp_data, oldest);
      end else if (bf_rsp_valid !== 1'b0) begin
        fail("bf_rsp_valid is not 0 or 1");
      end
    end
    request.valid = bf_req_valid;
    request.addr = bf_req_addr;
    request.sample_edge = core_edges;
    request.epoch = epoch;
    if (!core_rst_n) request.cls = REQ_FORBIDDEN;
    else if (core_since_rise <= 3) request.cls = REQ_OPTIONAL;
    else request.cls = REQ_MANDATORY;
    bf_pipe.push_back(request);
  endfunction

  function automatic void monitor_status();
    StatusExp head;
    if (core_edges <= 4) return;
    if (core_since_fall == 5) begin
      for (int i = exp_q.size() - 1; i >= 0; i--) begin
        if (exp_q[i].optional) exp_q.delete(i);
      end
    end
    if (!core_rst_n && core_since_fall >= 5 && st_tvalid !== 1'b0) begin
      fail($sformatf("st_tvalid is %b at core_clk edge %0d after the core reset fell", st_tvalid, core_since_fall));
      st_hold = 0;
      return;
    end
    if (st_tvalid === 1'b1) begin
      if (st_tlast !== 1'b1) fail("st_tlast is not 1 with st_tvalid");
      if (st_hold) begin
        if (st_tdata !== st_hold_data) fail($sformatf("st_tdata changed from %h to %h while the beat was held", st_hold_data, st_tdata));
      end else if (exp_q.size() == 0) begin
        fail($sformatf("status beat %h that no read asked for", st_tdata));
      end else begin
        head = exp_q[0];
        if (trace) $display("%0.3f status beat %h for register %02h", $realtime, st_tdata, head.addr);
        if (head.seen) begin
          if (st_tdata !== head.seen_data) fail($sformatf("status beat changed from %h to %h", head.seen_data, st_tdata));
        end else begin
          head.seen = 1;
          head.seen_data = st_tdata;
          check_status_beat(head, st_tdata, core_edges);
        end
      end
      if (st_tready) begin
        if (exp_q.size() > 0) begin
          head = exp_q.pop_front();
          if (head.read_seq > read_done) read_done = head.read_seq;
        end
        st_hold = 0;
      end else begin
        st_hold = 1;
        st_hold_data = st_tdata;
      end
    end else begin
      if (st_tvalid !== 1'b0) fail("st_tvalid is not 0 or 1");
      if (st_hold && core_rst_n) fail("status beat withdrawn before st_tready took it");
      st_hold = 0;
    end
  endfunction

  // packets

  function automatic Packet new_packet();
    Packet packet = new();
    packet_count++;
    packet.seq = packet_count;
    return packet;
  endfunction

  function automatic logic [5:0] pad_bits(int pad);
    if (pad < 0) return 6'(rnd(64));
    return {4'(pad), 2'(rnd(4))};
  endfunction

  // beams beyond the list are random. A pad below 0 gives random ignored bits, else that header type
  function automatic Packet id_packet(int slot, int expo, int count, logic [25:0] beams[$], int beam_beats, int pad);
    Packet packet = new_packet();
    logic [25:0] low_beam;
    logic [25:0] high_beam;
    packet.beats.push_back({4'(TYPE_ID), 46'h0, 6'(count), 4'(expo), 4'(slot)});
    for (int b = 0; b < beam_beats; b++) begin
      low_beam = 2 * b < beams.size() ? beams[2 * b] : 26'(rnd64());
      high_beam = 2 * b + 1 < beams.size() ? beams[2 * b + 1] : 26'(rnd64());
      packet.beats.push_back({pad_bits(pad), high_beam, pad_bits(pad), low_beam});
    end
    return packet;
  endfunction

  function automatic int beats_for(int count);
    return (count + 1) / 2;
  endfunction

  function automatic Packet write_packet(int addr, logic [31:0] data, int extra);
    Packet packet = new_packet();
    packet.beats.push_back({4'(TYPE_WRITE), 12'h0, data, 8'h0, 8'(addr)});
    for (int i = 0; i < extra; i++) packet.beats.push_back(rnd64());
    return packet;
  endfunction

  function automatic Packet read_packet(int addr, int extra);
    Packet packet = new_packet();
    packet.beats.push_back({4'(TYPE_READ), 52'h0, 8'(addr)});
    for (int i = 0; i < extra; i++) packet.beats.push_back(rnd64());
    return packet;
  endfunction

  function automatic Packet undefined_packet(int kind, int beats);
    Packet packet = new_packet();
    logic [63:0] header = rnd64();
    header[63:60] = 4'(kind);
    packet.beats.push_back(header);
    for (int i = 1; i < beats; i++) packet.beats.push_back(rnd64());
    return packet;
  endfunction

  function automatic int random_mantissa();
    return rnd_range(-256, 255);
  endfunction

  function automatic int full_scale_mantissa();
    return rnd(2) != 0 ? 255 : -256;
  endfunction

  function automatic void distinct_indices(int count, int low, int high, output int list[$]);
    bit used[256];
    int index;
    list.delete();
    for (int i = 0; i < 256; i++) used[i] = 0;
    while (list.size() < count) begin
      index = rnd_range(low, high);
      if (!used[index]) begin
        used[index] = 1;
        list.push_back(index);
      end
    end
  endfunction

  function automatic Packet full_scale_id(int slot, int pad);
    logic [25:0] beams[$];
    int indices[$];
    distinct_indices(32, 0, 255, indices);
    for (int i = 0; i < 32; i++) beams.push_back(beam_word(indices[i], full_scale_mantissa(), full_scale_mantissa()));
    return id_packet(slot, rnd_range(6, 15), 32, beams, 16, pad);
  endfunction

  function automatic Packet random_id(int slot, int count, bit duplicates, int pad);
    logic [25:0] beams[$];
    int index;
    for (int i = 0; i < count; i++) begin
      if (duplicates && i > 0 && rnd(4) == 0) index = beams[rnd(i)][7:0];
      else index = rnd(256);
      beams.push_back(beam_word(index, random_mantissa(), random_mantissa()));
    end
    return id_packet(slot, rnd(16), count, beams, beats_for(count), pad);
  endfunction

  // sequencing

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send(Packet packet);
    tx_q.push_back(packet);
  endtask

  function automatic bit decoder_idle();
    return tx_q.size() == 0 && dec_packet == null;
  endfunction

  task automatic wait_sent();
    int waited = 0;
    while (!decoder_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited == 100000) abort("decoder still has packets after 100000 cycles");
    end
  endtask

  task automatic wait_reads();
    int waited = 0;
    while (exp_q.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == 100000) abort("read not answered after 100000 cycles");
    end
  endtask

  task automatic wait_reads_seen();
    int waited = 0;
    while (!exp_all_seen()) begin
      @(posedge core_clk);
      waited++;
      if (waited == 100000) abort("read not answered after 100000 cycles");
    end
  endtask

  task automatic read_register(int addr);
    send(read_packet(addr, 0));
    wait_sent();
    wait_reads();
  endtask

  task automatic write_register(int addr, logic [31:0] data);
    send(write_packet(addr, data, 0));
  endtask

  task automatic read_all_registers();
    for (int addr = 0; addr < 8; addr++) send(read_packet(addr, 0));
    send(read_packet(8'h80, 0));
    send(read_packet(8'hff, 0));
    wait_sent();
    wait_reads();
  endtask

  // poll STATUS until no beam ID is in flight, which also counts every beam ID as written
  task automatic settle();
    int saved = st_mode;
    if (st_mode == ST_HOLD) st_mode = ST_READY;
    for (int tries = 0; tries < 400; tries++) begin
      last_status_idle = 0;
      send(read_packet(REG_STATUS, 0));
      wait_sent();
      wait_reads();
      if (last_status_idle) begin
        st_mode = saved;
        return;
      end
      cycles(200);
    end
    fail("beam IDs still in flight after 80000 cycles");
    st_mode = saved;
  endtask

  task automatic sweep_all();
    int saved = bf_mode;
    sweep_addr = 0;
    sweep_count = 0;
    bf_mode = BF_SWEEP;
    while (sweep_count < 1024) @(posedge core_clk);
    bf_mode = saved;
    cycles(6);
  endtask

  // every line of these beam IDs must have been read back after they were written
  function automatic void require_verified(int first, int last);
    for (int s = first; s <= last; s++) begin
      if (!ids[s].dropped && ids[s].verified != 64)
        fail($sformatf("beam ID %0d (slot %0d) had only %0d of 64 lines read back", s, ids[s].slot, ids[s].verified));
    end
  endfunction

  // every slot whose newest beam ID is counted as written was read back since
  function automatic void require_final_lines();
    int slot;
    int newest;
    for (int addr = 0; addr < 1024; addr++) begin
      slot = addr >> 6;
      newest = hist[slot].size() - 1;
      while (newest >= 0 && ids[hist[slot][newest]].dropped) newest--;
      if (newest >= 0 && conf_pos[slot] == newest && line_pos[addr] != newest)
        fail($sformatf("line %03h was not read back after its last beam ID %0d", addr, hist[slot][newest]));
    end
  endfunction

  // both resets low from time zero, every input random until they end
  task automatic start_up();
    longint core_at = 66000 + rnd(40000);
    longint fh_at = 66000 + rnd(40000);
    core_garbage = 1;
    fork
      begin
        wait_until_ps(safe_ps(core_at - 3000));
        core_garbage = 0;
        wait_until_ps(safe_ps(core_at));
        core_rise();
      end
      begin
        wait_until_ps(safe_ps(fh_at));
        fh_rise();
      end
    join
    cycles(20);
  endtask

  task automatic wait_beats(Packet packet, int beats);
    while (packet.sent < beats && !packet.abandoned) @(posedge fh_clk);
  endtask

  task automatic wait_done(Packet packet);
    while (!packet.done && !packet.abandoned) @(posedge fh_clk);
  endtask

  // tests

  real id_interval = 0.0;

  // steady-state beam ID interval in core cycles from the accepted fh_tlast handshakes
  task automatic measure_interval(Packet list[$], int first, int last, string figure);
    int stalled = 0;
    id_interval = (list[last].last_time - list[first].last_time) / core_period / (last - first);
    for (int i = first + 1; i <= last; i++) begin
      if (list[i].stalls > 0) stalled++;
    end
    $display("throughput: %0d beam IDs from the handshake of ID %0d to that of ID %0d, %0.3f cycles each, %0d of them back-pressured",
             last - first, first, last, id_interval, stalled);
    if (stalled != last - first) fail($sformatf("fh_tready did not hold back every measured beam ID (%0d of %0d)", stalled, last - first));
    $display("FIGURE %s %0.2f", figure, id_interval);
  endtask

  task automatic test_workload(bit beamformer);
    Packet list[$];
    Packet packet;
    bf_mode = beamformer ? BF_SWEEP : BF_IDLE;
    send(write_packet(REG_GAIN, 6, 0));
    send(read_packet(REG_GAIN, 0));
    start_up();
    wait_sent();
    wait_reads();
    for (int i = 0; i < 44; i++) begin
      packet = full_scale_id(i % 16, -1);
      list.push_back(packet);
      send(packet);
    end
    wait_sent();
    $display("FIGURE engine_width %0d", ENGINE_WIDTH);
    measure_interval(list, 8, 40, beamformer ? "id_cycles_bf" : "id_cycles");

    // specified rate: 64 cycles a beam ID, 72 with the beamformer reading, at width 4
    if (id_interval * ENGINE_WIDTH / 4.0 > (beamformer ? 72.0 : 64.0) + 0.005)
      fail($sformatf("%0.2f cycles per beam ID, over the specified rate", id_interval));
    settle();
    sweep_all();
    require_verified(ids.size() - 16, ids.size() - 1);
  endtask

  task automatic test_impulse();
    int indices[$];
    int first;
    logic [25:0] beams[$];
    int i_value;
    int q_value;
    for (int i = 0; i < 256; i++) indices.push_back(i);
    for (int i = 0; i < 8; i++) begin
      indices.push_back(8'hff);
      indices.push_back(8'hf3);
    end
    bf_mode = BF_SWEEP;
    start_up();
    for (int batch = 0; batch * 16 < indices.size(); batch++) begin
      send(write_packet(REG_GAIN, 32'(batch % 8), 0));
      first = ids.size();
      for (int i = batch * 16; i < batch * 16 + 16; i++) begin
        do begin
          i_value = random_mantissa();
          q_value = random_mantissa();
        end while (i_value == 0 || q_value == 0);
        beams.delete();
        beams.push_back(beam_word(indices[i], i_value, q_value));
        send(id_packet(i % 16, rnd(16), 1, beams, 1, -1));
      end
      wait_sent();
      settle();
      sweep_all();
      require_verified(first, ids.size() - 1);
    end
  endtask

  task automatic random_traffic(int packets, logic [15:0] enable_shadow, int error_pct);
    int choice;
    int slot;
    int count;
    logic [15:0] enables = enable_shadow;
    logic [63:0] header;
    Packet packet;
    for (int p = 0; p < packets; p++) begin
      choice = rnd(100);
      slot = rnd(16);
      if (choice < 60) begin
        count = rnd(5) == 0 ? (rnd(2) != 0 ? 0 : 32) : rnd(33);
        packet = random_id(slot, count, rnd(3) == 0, -1);
        if (enables[slot] && rnd(100) < error_pct) begin
          case (rnd(3))
            0: if (count > 0) void'(packet.beats.pop_back());
            1: packet.beats.push_back({pad_bits(-1), 26'(rnd64()), pad_bits(-1), 26'(rnd64())});
            default: begin
              header = packet.beats[0];
              header[13:8] = 6'(rnd_range(33, 63));
              packet.beats[0] = header;
            end
          endcase
        end
        send(packet);
      end else if (choice < 70) begin
        send(write_packet(REG_GAIN, rnd64(), rnd(3) == 0 ? rnd_range(1, 2) : 0));
      end else if (choice < 74) begin
        enables = rnd(3) == 0 ? 16'(rnd64()) : 16'hffff;
        send(write_packet(REG_ENABLE, {16'(rnd64()), enables}, 0));
      end else if (choice < 76) begin
        send(write_packet(rnd(2) != 0 ? rnd_range(3, 6) : rnd_range(7, 255), rnd64(), 0));
      end else if (choice < 94) begin
        send(read_packet(rnd(4) == 0 ? rnd(256) : rnd(8), rnd(4) == 0 ? 1 : 0));
      end else if (rnd(100) < error_pct * 3) begin
        send(undefined_packet(rnd(3) == 0 ? 0 : rnd_range(4, 15), rnd_range(1, 4)));
      end
    end
    send(write_packet(REG_ENABLE, 32'hffff, 0));
  endtask

  task automatic test_random();
    bf_mode = BF_SWEEP;
    start_up();
    for (int phase = 0; phase < 7; phase++) begin
      dec_gap_pct = rnd(3) == 0 ? 0 : rnd(60);
      st_mode = rnd(4);
      if (st_mode == ST_HOLD) st_mode = ST_BURSTY;
      st_pct = rnd_range(10, 90);
      bf_pct = rnd_range(10, 100);
      case (rnd(5))
        0: bf_mode = BF_IDLE;
        1: bf_mode = BF_RANDOM;
        2: begin
          bf_mode = BF_FOLLOW;
          bf_follow_slot = rnd(16);
        end
        default: bf_mode = BF_SWEEP;
      endcase
      random_traffic(rnd_range(30, 60), 16'hffff, 15);
      wait_sent();
      settle();
      sweep_all();
      require_final_lines();
    end
  endtask

  task automatic test_vectors();
    int file;
    int got;
    string word;
    string rest;
    int slot;
    int expo;
    int gain;
    int count;
    int index;
    int i_value;
    int q_value;
    int addr;
    logic [127:0] line;
    logic [25:0] beams[$];
    Packet packet;
    int vectors = 0;
    int current_gain = 0;
    bf_mode = BF_SWEEP;
    start_up();
    file = $fopen("tests/cases/model_vectors.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/model_vectors.txt");
      return;
    end
    while (!$feof(file)) begin
      got = $fscanf(file, "%s", word);
      if (got != 1) break;
      if (word.substr(0, 0) == "#") begin
        got = $fgets(rest, file);
        continue;
      end
      if (word != "id") begin
        fail($sformatf("model vectors: unexpected word %s", word));
        break;
      end
      got = $fscanf(file, "%d %d %d %d", slot, expo, gain, count);
      if (got != 4) begin
        fail("model vectors: bad id line");
        break;
      end
      beams.delete();
      for (int b = 0; b < count; b++) begin
        got = $fscanf(file, "%s %d %d %d", word, index, i_value, q_value);
        if (got != 4 || word != "beam") fail("model vectors: bad beam line");
        beams.push_back(beam_word(index, i_value, q_value));
      end
      packet = id_packet(slot, expo, count, beams, beats_for(count), -1);
      packet.has_given = 1;
      packet.given = new[64];
      for (int w = 0; w < 64; w++) begin
        got = $fscanf(file, "%s %h %h", word, addr, line);
        if (got != 3 || word != "line") fail("model vectors: bad line line");
        if (addr != slot * 64 + w) fail($sformatf("model vectors: line address %03h out of order", addr));
        packet.given[w] = line;
      end
      if (gain != current_gain) begin
        send(write_packet(REG_GAIN, 32'(gain), 0));
        current_gain = gain;
      end
      send(packet);
      vectors++;
      wait_sent();
      settle();
      sweep_all();
      if (packet.rec == null) fail("model vectors: a beam ID was not accepted");
      else require_verified(packet.rec.seq, packet.rec.seq);
    end
    $fclose(file);
    if (vectors == 0) fail("model vectors: no beam ID read");
    $display("model vectors: %0d beam IDs", vectors);
  endtask

  task automatic test_registers();
    logic [25:0] beams[$];
    int indices[$];
    Packet packet;
    bf_mode = BF_IDLE;
    start_up();

    // reset values before any traffic
    read_all_registers();
    for (int addr = 8; addr < 256; addr += 37) send(read_packet(addr, 0));
    wait_sent();
    wait_reads();

    // writable bits
    for (int g = 0; g < 8; g++) begin
      write_register(REG_GAIN, {29'(rnd64()), 3'(g)});
      send(read_packet(REG_GAIN, 0));
    end
    for (int i = 0; i < 6; i++) begin
      write_register(REG_ENABLE, 32'(rnd64()));
      send(read_packet(REG_ENABLE, 0));
    end
    write_register(REG_ENABLE, 32'hffff);
    write_register(REG_GAIN, 32'h2);
    for (int addr = 0; addr < 8; addr++) begin
      if (addr != REG_GAIN && addr != REG_ENABLE) write_register(addr, 32'(rnd64()));
    end
    write_register(8'h41, 32'(rnd64()));
    write_register(8'hff, 32'(rnd64()));
    read_all_registers();

    // extra beats after write and read headers
    send(write_packet(REG_GAIN, 5, 3));
    send(read_packet(REG_GAIN, 2));
    send(write_packet(REG_ENABLE, 32'h0000_7fff, 1));
    send(read_packet(REG_ENABLE, 4));
    send(write_packet(REG_ENABLE, 32'h0000_ffff, 0));
    read_all_registers();

    // one full-scale beam set at every gain
    bf_mode = BF_SWEEP;
    distinct_indices(32, 0, 255, indices);
    for (int i = 0; i < 32; i++) beams.push_back(beam_word(indices[i], full_scale_mantissa(), full_scale_mantissa()));
    for (int g = 0; g < 8; g++) begin
      write_register(REG_GAIN, 32'(g));
      send(id_packet(g, 9, 32, beams, 16, -1));
      send(id_packet(g + 8, 3, 32, beams, 16, -1));
    end
    wait_sent();
    settle();
    sweep_all();
    require_verified(ids.size() - 16, ids.size() - 1);

    // writes and reads while beam IDs are in flight
    write_register(REG_GAIN, 3);
    send(full_scale_id(8, -1));
    write_register(REG_GAIN, 5);
    send(read_packet(REG_ACCEPTED, 0));
    send(read_packet(REG_WRITTEN, 0));
    send(full_scale_id(9, -1));
    write_register(REG_ENABLE, 32'h0000_fbff);
    send(read_packet(REG_STATUS, 0));
    send(full_scale_id(10, -1));
    write_register(REG_ENABLE, 32'h0000_ffff);
    send(full_scale_id(10, -1));
    send(read_packet(REG_ERRORS, 0));
    send(read_packet(REG_WRITTEN, 0));
    send(read_packet(REG_STATUS, 0));
    wait_sent();
    settle();
    sweep_all();
    read_all_registers();

    // reads with st_tready low hold the beat, and the ingress stops
    st_mode = ST_HOLD;
    send(read_packet(REG_GAIN, 0));
    for (int i = 0; i < 10; i++) begin
      send(full_scale_id(i, -1));
      send(read_packet(i % 8, 0));
    end
    cycles(600);
    if (tready_low_run < 300) fail($sformatf("ingress still taking beats with a status beat held for 600 cycles (fh_tready low for %0d)", tready_low_run));
    st_mode = ST_BURSTY;
    wait_sent();
    wait_reads();
    st_mode = ST_READY;
    settle();
    sweep_all();

    // core reset in mid-traffic, then reset values and no bank write
    write_register(REG_GAIN, 7);
    write_register(REG_ENABLE, 32'h0000_5aff);
    for (int i = 0; i < 6; i++) send(full_scale_id(i, -1));
    cycles(150 + rnd(200));
    reset_pulse(0, 64000, 0, 0);
    wait_sent();
    read_all_registers();
    sweep_all();
    cycles(500);
    sweep_all();
    send(full_scale_id(3, -1));
    st_mode = ST_HOLD;
    send(read_packet(REG_ACCEPTED, 0));
    cycles(100);
    reset_pulse(0, 64000 + rnd(30000), 0, 0);
    st_mode = ST_READY;
    read_all_registers();
    sweep_all();
    settle();
    sweep_all();
  endtask

  task automatic test_errors();
    logic [25:0] beams[$];
    int indices[$];
    Packet packet;
    bf_mode = BF_IDLE;
    start_up();

    // a full beam ID in every slot first
    for (int s = 0; s < 16; s++) send(random_id(s, 32, 0, -1));

    // count 0 clears a slot, with and without beats after the header
    send(random_id(1, 0, 0, -1));
    packet = random_id(2, 0, 0, -1);
    packet.beats.push_back(rnd64());
    packet.beats.push_back(rnd64());
    send(packet);
    send(read_packet(REG_ERRORS, 0));

    // count 32, count above 32
    send(random_id(3, 32, 0, -1));
    send(id_packet(4, 5, 33, beams, 0, -1));
    send(id_packet(4, 5, 33, beams, 17, -1));
    send(id_packet(4, 5, 40, beams, 20, -1));
    send(id_packet(4, 5, 63, beams, 2, -1));
    send(read_packet(REG_ERRORS, 0));
    send(read_packet(REG_ACCEPTED, 0));

    // early fh_tlast
    packet = random_id(5, 10, 0, -1);
    while (packet.beats.size() > 4) void'(packet.beats.pop_back());
    send(packet);
    send(id_packet(6, 4, 5, beams, 0, -1));
    packet = random_id(7, 32, 0, -1);
    void'(packet.beats.pop_back());
    send(packet);
    send(read_packet(REG_ERRORS, 0));

    // late fh_tlast and ignored beams after the count
    packet = random_id(8, 3, 0, -1);
    packet.beats.push_back(rnd64());
    packet.beats.push_back(rnd64());
    send(packet);
    send(random_id(9, 5, 0, -1));
    packet = random_id(10, 1, 0, -1);
    for (int i = 0; i < 16; i++) packet.beats.push_back(rnd64());
    send(packet);
    send(read_packet(REG_ERRORS, 0));

    // one grid index twice, within a beat and across beats
    beams.delete();
    beams.push_back(beam_word(8'h37, 100, -100));
    beams.push_back(beam_word(8'h37, -200, 50));
    beams.push_back(beam_word(8'h00, 255, 255));
    beams.push_back(beam_word(8'h81, 17, -3));
    beams.push_back(beam_word(8'h00, -256, 1));
    beams.push_back(beam_word(8'hff, 9, 9));
    beams.push_back(beam_word(8'h81, -1, -1));
    send(id_packet(11, 7, 7, beams, 4, -1));
    send(random_id(12, 32, 1, -1));

    // undefined types
    send(undefined_packet(0, 1));
    for (int kind = 4; kind < 16; kind++) send(undefined_packet(kind, rnd_range(1, 4)));
    send(read_packet(REG_ERRORS, 0));

    // disabled slots
    write_register(REG_ENABLE, 32'h0000_f7f7);
    send(random_id(3, 12, 0, -1));
    send(random_id(11, 0, 0, -1));
    send(random_id(12, 7, 0, -1));
    write_register(REG_ENABLE, 32'hffff_ffff);
    send(random_id(11, 2, 0, -1));
    read_all_registers();
    bf_mode = BF_SWEEP;
    settle();
    sweep_all();
    require_final_lines();

    // every error counter stops at 255
    bf_mode = BF_IDLE;
    for (int i = 0; i < 260; i++) send(id_packet(rnd(16), rnd(16), rnd_range(33, 63), beams, rnd(3), -1));
    send(read_packet(REG_ERRORS, 0));
    write_register(REG_ENABLE, 32'h0000_0000);
    for (int i = 0; i < 260; i++) send(random_id(rnd(16), rnd(3), 0, -1));
    write_register(REG_ENABLE, 32'h0000_ffff);
    send(read_packet(REG_ERRORS, 0));
    for (int i = 0; i < 260; i++) send(undefined_packet(rnd(2) != 0 ? 0 : rnd_range(4, 15), 1));
    send(read_packet(REG_ERRORS, 0));
    for (int i = 0; i < 260; i++) send(id_packet(i % 16, rnd(16), rnd_range(1, 32), beams, 0, -1));
    read_all_registers();
    bf_mode = BF_SWEEP;
    settle();
    sweep_all();
    require_final_lines();
  endtask

  task automatic test_collisions();
    Packet packet;
    bf_mode = BF_SWEEP;
    start_up();
    for (int s = 0; s < 16; s++) send(full_scale_id(s, -1));
    settle();
    sweep_all();

    // one bank pair read in every cycle while beam IDs are written
    for (int pair = 0; pair < 4; pair++) begin
      bf_pair = pair;
      bf_mode = BF_PAIR;
      for (int i = 0; i < 6; i++) send(full_scale_id(rnd(16), -1));
      cycles(900);
      bf_mode = BF_SWEEP;
      settle();
      sweep_all();
      require_final_lines();
    end

    // reads of the slot being rewritten, with IDS_WRITTEN read in between
    for (int round = 0; round < 3; round++) begin
      bf_follow_slot = rnd(16);
      bf_follow_word = 0;
      bf_mode = BF_FOLLOW;
      for (int i = 0; i < 8; i++) begin
        send(full_scale_id(bf_follow_slot, -1));
        send(read_packet(REG_WRITTEN, 0));
        send(read_packet(REG_STATUS, 0));
      end
      wait_sent();
      cycles(300);
      settle();
      cycles(200);
      require_final_lines();
    end

    // one line read in most cycles while it is rewritten. Reading it in every cycle would hold its writes back for good.
    bf_line = rnd(1024);
    bf_pct = 60;
    bf_mode = BF_LINE;
    for (int i = 0; i < 5; i++) begin
      send(full_scale_id(bf_line >> 6, -1));
      send(read_packet(REG_WRITTEN, 0));
    end
    wait_sent();
    settle();
    cycles(20);

    // random reads at full rate
    bf_pct = 100;
    bf_mode = BF_RANDOM;
    for (int i = 0; i < 12; i++) send(random_id(rnd(16), rnd(33), 1, -1));
    wait_sent();
    settle();

    // reads hold one pair for 8 cycles, skip a cycle, then read the next pair and the held one, while
    // lines stream in at full rate. One start in eight leaves the held pair's backlog and lines of two
    // other pairs ready in the same cycle, which needs the two-line limit.
    bf_step = 0;
    bf_gap = 0;
    bf_mode = BF_HOLD;
    for (int i = 0; i < 40; i++) send(full_scale_id(rnd(16), -1));
    wait_sent();
    settle();
    bf_mode = BF_SWEEP;
    sweep_all();
    require_final_lines();
  endtask

  // reset tests

  // beats of valid beam IDs adding up to the given number
  task automatic send_beats(int beats, int pad);
    int left = beats;
    int now;
    while (left > 0) begin
      now = left > 17 ? 17 : left;
      send(random_id(rnd(14), 2 * (now - 1), 0, pad));
      left -= now;
    end
  endtask

  int pad_cycle = 0;

  function automatic int harmful_pad();
    pad_cycle++;
    case (pad_cycle % 3)
      0: return TYPE_READ;
      1: return 5;
      default: return TYPE_ID;
    endcase
  endfunction

  // a core reset after beat 1 to 17 of a beam ID, the decoder finishing the packet
  task automatic core_reset_in_packet(int beat, int length_ps);
    int slot = rnd(16);
    Packet packet = full_scale_id(slot, harmful_pad());
    Packet next = random_id((slot + 1 + rnd(15)) % 16, rnd_range(1, 32), 0, harmful_pad());
    wait_sent();
    wait_reads();
    send(packet);
    send(next);
    send(read_packet(REG_ACCEPTED, 0));
    send(read_packet(REG_ERRORS, 0));
    send(read_packet(REG_GAIN, 0));
    send(read_packet(REG_ENABLE, 0));
    wait_beats(packet, beat);
    reset_pulse(rnd(2560), length_ps, 0, 0);
    wait_sent();
    wait_reads();
  endtask

  // after a fronthaul reset the first read settles which whole beam IDs the parser had, and the
  // configuration must still be there
  task automatic after_fh_reset(Packet first_id);
    Packet resolve = read_packet(REG_ACCEPTED, 0);
    resolve.resolve = 1;
    if (first_id != null) send(first_id);
    send(resolve);
    wait_sent();
    wait_reads_seen();
    send(read_packet(REG_GAIN, 0));
    send(read_packet(REG_ENABLE, 0));
    send(read_packet(REG_WRITTEN, 0));
  endtask

  // a fronthaul reset after beat 1 to 17; the next beam ID of that slot uses other grid rows
  task automatic fh_reset_in_packet(int beat, int length_ps);
    int slot = rnd(14);
    int indices[$];
    logic [25:0] beams[$];
    Packet packet;
    wait_sent();
    wait_reads();
    distinct_indices(32, 0, 127, indices);
    for (int i = 0; i < 32; i++) beams.push_back(beam_word(indices[i], full_scale_mantissa(), full_scale_mantissa()));
    packet = id_packet(slot, 8, 32, beams, 16, harmful_pad());
    send(packet);
    wait_beats(packet, beat);
    if (beat == 17) wait_done(packet);
    reset_pulse(0, 0, rnd(2560), length_ps);
    beams.delete();
    distinct_indices(32, 128, 255, indices);
    for (int i = 0; i < 32; i++) beams.push_back(beam_word(indices[i], full_scale_mantissa(), full_scale_mantissa()));
    after_fh_reset(id_packet(slot, 8, 32, beams, 16, harmful_pad()));
    wait_sent();
    wait_reads();
  endtask

  // a reset some cycles after the fh_tlast of a short beam ID, while it crosses into the core
  task automatic reset_in_transfer(bit core, bit fh, int delay_cycles);
    Packet packet = random_id(rnd(14), 2 * rnd(4), 0, harmful_pad());
    longint delay;
    wait_sent();
    wait_reads();
    send(packet);
    wait_done(packet);
    delay = longint'(delay_cycles * core_period * 1000.0) + rnd(1000);
    reset_pulse(delay, core ? 64000 : 0, delay + (core ? rnd(3000) : 0), fh ? 64000 : 0);
    if (fh && !core) begin
      after_fh_reset(null);
    end else begin
      send(read_packet(REG_ACCEPTED, 0));
      send(read_packet(REG_WRITTEN, 0));
    end
    wait_sent();
    wait_reads();
  endtask

  // a given number of beats since the last reset sets the FIFO pointers, then the reset falls idle or
  // mid-packet, at one of 16 phases of the other domain's clock
  task automatic reset_at_pointer(bit core, bit fh, int beats, bit mid_packet, int phase);
    Packet packet;
    longint delay;
    wait_sent();
    wait_reads_seen();
    send_beats(beats, harmful_pad());
    if (mid_packet) begin
      packet = full_scale_id(rnd(14), harmful_pad());
      send(packet);
      wait_beats(packet, rnd_range(1, 16));
    end else begin
      wait_sent();
      cycles(rnd(40));
    end
    if (core) begin
      @(posedge fh_clk);
      delay = longint'(phase * fh_period * 1000.0 / 16.0) + 2;
    end else begin
      @(posedge core_clk);
      delay = longint'(phase * core_period * 1000.0 / 16.0) + 2;
    end
    reset_pulse(delay, core ? 64000 + rnd(2) * rnd(20000) : 0, delay, fh ? 64000 + rnd(2) * rnd(20000) : 0);
    if (fh && !core) after_fh_reset(null);
    else send(read_packet(REG_ACCEPTED, 0));
    wait_sent();
    wait_reads_seen();
  endtask

  task automatic test_core_reset();
    bf_mode = BF_SWEEP;
    start_up();
    for (int s = 0; s < 16; s++) send(random_id(s, 32, 0, -1));
    settle();
    for (int beat = 1; beat <= 17; beat++) core_reset_in_packet(beat, beat % 4 == 0 ? 64000 : 64000 + rnd(30000));
    for (int delay = 0; delay < 24; delay++) reset_in_transfer(1, 0, delay);
    for (int round = 0; round < 64; round++) reset_at_pointer(1, 0, round % 32 + 1, round >= 32, round % 16);

    // a held status beat is dropped
    st_mode = ST_HOLD;
    send(read_packet(REG_ID, 0));
    wait_sent();
    wait_reads_seen();
    cycles(rnd(20));
    reset_pulse(0, 64000, 0, 0);
    st_mode = ST_READY;
    read_all_registers();
    settle();
    sweep_all();
    require_final_lines();
  endtask

  task automatic test_fh_reset();
    bf_mode = BF_SWEEP;
    start_up();
    for (int s = 0; s < 16; s++) send(random_id(s, 32, 0, -1));
    write_register(REG_GAIN, 5);
    write_register(REG_ENABLE, 32'hffff_bfff);
    settle();
    for (int beat = 1; beat <= 17; beat++) fh_reset_in_packet(beat, beat % 4 == 0 ? 64000 : 64000 + rnd(30000));
    for (int delay = 0; delay < 24; delay++) reset_in_transfer(0, 1, delay);
    for (int round = 0; round < 64; round++) reset_at_pointer(0, 1, round % 32 + 1, round >= 32, round % 16);

    // a held status beat survives a fronthaul reset
    st_mode = ST_HOLD;
    send(read_packet(REG_GAIN, 0));
    wait_sent();
    wait_reads_seen();
    reset_pulse(0, 0, rnd(3000), 64000);
    cycles(50);
    st_mode = ST_READY;
    wait_reads();
    after_fh_reset(null);
    wait_sent();
    wait_reads();
    settle();
    sweep_all();
    require_final_lines();
  endtask

  task automatic test_both_resets();
    longint core_delay;
    longint fh_delay;
    longint core_length;
    longint fh_length;
    Packet packet;
    bf_mode = BF_SWEEP;
    start_up();
    for (int s = 0; s < 16; s++) send(random_id(s, 32, 0, -1));
    settle();
    for (int round = 0; round < 24; round++) begin
      wait_sent();
      wait_reads_seen();
      st_mode = rnd(3) == 0 ? ST_BURSTY : ST_READY;
      dec_gap_pct = rnd(2) != 0 ? 0 : rnd(50);
      for (int i = rnd(3); i > 0; i--) send(random_id(rnd(16), rnd(33), 0, harmful_pad()));
      packet = full_scale_id(rnd(16), harmful_pad());
      send(packet);
      wait_beats(packet, rnd_range(1, 17));
      core_length = round % 3 == 0 ? 64000 : 64000 + rnd(40000);
      fh_length = round % 3 == 1 ? 64000 : 64000 + rnd(40000);
      case (round % 4)
        0: begin
          core_delay = rnd(1000);
          fh_delay = core_delay + rnd(5);
        end
        1: begin
          core_delay = 0;
          fh_delay = rnd(core_length);
        end
        2: begin
          fh_delay = 0;
          core_delay = rnd(fh_length);
        end
        default: begin
          core_delay = rnd(3000);
          fh_delay = rnd(3000);
        end
      endcase
      reset_pulse(core_delay, core_length, fh_delay, fh_length);
      read_all_registers();
    end
    dec_gap_pct = 0;
    st_mode = ST_READY;
    settle();
    sweep_all();
    require_final_lines();
  endtask

  // run

  longint watchdog_ns = 250000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h1000_0000_01b3);
    for (int i = 0; i < test_name.len(); i++) rng_state = (rng_state ^ longint'(test_name[i])) * 64'h0000_0100_0000_01b3;
    for (int i = 0; i < 8; i++) void'(rnd64());
    core_first_ps = longint'(core_period * 1000.0);
    fh_first_ps = 40 * rnd_range(20, 80) + (rnd(2) != 0 ? rnd_range(5, 15) : rnd_range(25, 35));
    model_init();
    settings_ready = 1;
    $display("bench: test %s, seed %0d, core_clk %0.3f ns, fh_clk %0.3f ns from %0.3f ns", test_name, seed, core_period, fh_period,
             fh_first_ps / 1000.0);
    case (test_name)
      "workload": test_workload(1);
      "throughput": test_workload(0);
      "impulse": test_impulse();
      "random": test_random();
      "vectors": test_vectors();
      "registers": test_registers();
      "errors": test_errors();
      "collisions": test_collisions();
      "core_reset": test_core_reset();
      "fh_reset": test_fh_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_sent();
    wait_reads();
    cycles(10);
    if (exp_q.size() != 0) fail("reads left unanswered");
    $display("bench: %0d packets (%0d lost to resets), %0d beam IDs, %0d lines and %0d status beats checked, %0d resets",
             packet_count, packets_lost, ids.size(), lines_checked, beats_checked, resets_done);
    $display("bench: bank writes checked in %0d cycles, one pair written in %0d, two in %0d",
             pair_write_cycles[0] + pair_write_cycles[1] + pair_write_cycles[2], pair_write_cycles[1], pair_write_cycles[2]);
    if (error_total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_total);
    $finish;
  end

  initial begin
    wait (settings_ready);
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns in test %s", watchdog_ns, test_name);
    $finish;
  end

endmodule
