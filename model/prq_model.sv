// Mizzen-PRQ reference model
package prq_model_pkg;

  // Message kinds
  localparam int RX_TRANSLATE = 1;
  localparam int RX_PAGE      = 2;
  localparam int RX_ICPL      = 3;
  localparam int TX_CPL       = 1;
  localparam int TX_PGR       = 2;
  localparam int TX_INV       = 3;
  localparam int CMD_PGR      = 1;
  localparam int CMD_INV      = 2;

  localparam int ID_VALUE     = 32'h4D505251;
  localparam int QUEUE_DEPTH  = 64;
  localparam int LOST_ENTRIES = 8;

  // Window in which a port event and the state it changes may be seen in either order
  localparam int SKEW = 24;

  // Cycles from an invalidation completion on RX to its cmd_done pulse: 16 pulses at one a cycle, and the pipeline
  localparam int DONE_LIMIT = 40;

  typedef struct packed {
    logic [3:0]  guest;
    logic [15:0] requester;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic [51:0] page;
  } key_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [51:0] page;
    logic [5:0]  size;
    logic        read;
    logic        write;
    logic        exe;
    logic        priv;
  } result_t;

  // Hash and random numbers
  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  class prq_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed);
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0)
        return 0;
      return int'(next64() % longint'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int unsigned span(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // RX beat builders
  function automatic logic [255:0] rx_translate(key_t k, logic [9:0] tag, logic no_write, logic exe, logic priv);
    logic [255:0] d;
    d = '0;
    d[3:0]   = 4'd1;
    d[23:8]  = k.requester;
    d[33:24] = tag;
    d[34]    = no_write;
    d[35]    = exe;
    d[36]    = priv;
    d[37]    = k.pasid_valid;
    d[57:38] = k.pasid;
    d[115:64] = k.page;
    return d;
  endfunction

  function automatic logic [255:0] rx_page_request(logic [15:0] requester, logic pasid_valid, logic [19:0] pasid,
                                                   logic [51:0] page, logic [8:0] group, logic last,
                                                   logic read, logic write);
    logic [255:0] d;
    d = '0;
    d[3:0]     = 4'd2;
    d[23:8]    = requester;
    d[37]      = pasid_valid;
    d[57:38]   = pasid;
    d[115:64]  = page;
    d[124:116] = group;
    d[125]     = last;
    d[126]     = read;
    d[127]     = write;
    return d;
  endfunction

  function automatic logic [255:0] rx_inval_complete(logic [15:0] requester, logic [31:0] itags);
    logic [255:0] d;
    d = '0;
    d[3:0]     = 4'd3;
    d[23:8]    = requester;
    d[159:128] = itags;
    return d;
  endfunction

  // Command builders
  function automatic logic [127:0] cmd_group_response(logic [3:0] guest, logic [15:0] requester, logic [8:0] group,
                                                      logic [3:0] code);
    logic [127:0] d;
    d = '0;
    d[3:0]   = 4'd1;
    d[15:12] = guest;
    d[31:16] = requester;
    d[40:32] = group;
    d[44:41] = code;
    return d;
  endfunction

  function automatic logic [127:0] cmd_invalidate(logic [7:0] tag, logic [3:0] guest, logic [15:0] requester,
                                                  logic pasid_valid, logic [19:0] pasid, logic [51:0] base,
                                                  logic [5:0] size);
    logic [127:0] d;
    d = '0;
    d[3:0]    = 4'd2;
    d[11:4]   = tag;
    d[15:12]  = guest;
    d[31:16]  = requester;
    d[45]     = pasid_valid;
    d[65:46]  = pasid;
    d[117:66] = base;
    d[123:118] = size;
    return d;
  endfunction

  // Walker formats
  function automatic key_t walk_request_key(logic [127:0] d);
    key_t k;
    k.guest       = d[9:6];
    k.requester   = d[25:10];
    k.pasid_valid = d[26];
    k.pasid       = d[46:27];
    k.page        = d[98:47];
    return k;
  endfunction

  function automatic logic [127:0] walk_response(logic [5:0] id, result_t r);
    logic [127:0] d;
    d = '0;
    d[5:0]   = id;
    d[7:6]   = r.status;
    d[59:8]  = r.page;
    d[65:60] = r.size;
    d[66]    = r.read;
    d[67]    = r.write;
    d[68]    = r.exe;
    d[69]    = r.priv;
    return d;
  endfunction

  // Page request descriptor
  function automatic logic [127:0] descriptor(logic [3:0] guest, logic [15:0] requester, logic [8:0] group,
                                              logic last, logic read, logic write, logic pasid_valid,
                                              logic [19:0] pasid, logic [51:0] page);
    logic [127:0] d;
    d = '0;
    d[15:0]    = requester;
    d[24:16]   = group;
    d[25]      = last;
    d[26]      = read;
    d[27]      = write;
    d[28]      = pasid_valid;
    d[51:32]   = pasid;
    d[115:64]  = page;
    d[119:116] = guest;
    return d;
  endfunction

  // Expected TX messages
  function automatic logic [127:0] tx_completion(key_t k, logic [9:0] tag, logic no_write, logic exe_req,
                                                 logic priv_req, result_t r);
    logic [127:0] d;
    d = '0;
    d[3:0]   = 4'd1;
    d[7:4]   = k.guest;
    d[23:8]  = k.requester;
    d[33:24] = tag;
    d[34]    = k.pasid_valid;
    d[54:35] = k.pasid;
    case (r.status)
      2'd0: begin
        d[115:64]  = r.page;
        d[121:116] = r.size;
        d[122]     = r.read;
        d[123]     = r.write & ~no_write;
        d[124]     = r.exe & exe_req;
        d[125]     = r.priv & priv_req;
      end
      2'd1: d[121:116] = 6'd12;
      default: d[58:55] = 4'd4;
    endcase
    return d;
  endfunction

  function automatic logic [127:0] tx_group_response(logic [3:0] guest, logic [15:0] requester, logic [8:0] group,
                                                     logic pasid_valid, logic [19:0] pasid, logic [3:0] code);
    logic [127:0] d;
    d = '0;
    d[3:0]   = 4'd2;
    d[7:4]   = guest;
    d[23:8]  = requester;
    d[32:24] = group;
    d[34]    = pasid_valid;
    d[54:35] = pasid;
    d[58:55] = code;
    return d;
  endfunction

  function automatic logic [127:0] tx_inval_request(logic [3:0] guest, logic [15:0] requester, logic pasid_valid,
                                                    logic [19:0] pasid, logic [4:0] itag, logic [51:0] base,
                                                    logic [5:0] size);
    logic [127:0] d;
    d = '0;
    d[3:0]     = 4'd3;
    d[7:4]     = guest;
    d[23:8]    = requester;
    d[34]      = pasid_valid;
    d[54:35]   = pasid;
    d[63:59]   = itag;
    d[115:64]  = base;
    d[121:116] = size;
    return d;
  endfunction

  // Open-group row of a group
  function automatic int group_row(logic [3:0] guest, logic [15:0] requester, logic [8:0] group);
    logic [7:0] row;
    row = {4'd0, guest} ^ requester[7:0] ^ requester[15:8] ^ group[7:0] ^ {group[8], 7'd0};
    return int'(row);
  endfunction

  // Ranges in 4 KB pages
  function automatic bit ranges_overlap(logic [51:0] base_a, int size_a, logic [51:0] base_b, int size_b);
    logic [51:0] mask_a;
    logic [51:0] mask_b;
    mask_a = (size_a <= 12) ? '1 : ~((52'd1 << (size_a - 12)) - 52'd1);
    mask_b = (size_b <= 12) ? '1 : ~((52'd1 << (size_b - 12)) - 52'd1);
    return ((base_a & mask_a & mask_b) == (base_b & mask_a & mask_b));
  endfunction

  function automatic string key_text(key_t k);
    return $sformatf("g%0h r%04h p%0d:%05h page %013h", k.guest, k.requester, k.pasid_valid, k.pasid, k.page);
  endfunction

  // Page table of the walker
  class prq_change;
    key_t   key;
    int     size;
  endclass

  class prq_page_table;
    int large_percent;
    int status1_percent;
    int status2_percent;
    prq_change changes[$];

    function new();
      large_percent   = 6;
      status1_percent = 3;
      status2_percent = 3;
    endfunction

    function bit is_large(key_t k);
      longint unsigned h;
      h = mix64({k.guest, k.requester, k.pasid_valid, k.pasid[19:0], 23'd0} ^ longint'(k.page >> 9));
      return (int'(h % 100) < large_percent);
    endfunction

    function int version(key_t k, int size);
      int n;
      n = 0;
      foreach (changes[i]) begin
        if (changes[i].key.guest == k.guest && changes[i].key.requester == k.requester &&
            changes[i].key.pasid_valid == k.pasid_valid && changes[i].key.pasid == k.pasid &&
            ranges_overlap(changes[i].key.page, changes[i].size, k.page, size))
          n++;
      end
      return n;
    endfunction

    function result_t lookup(key_t k);
      result_t r;
      longint unsigned h;
      longint unsigned g;
      bit large_page;
      int size;
      large_page = is_large(k);
      size = large_page ? 21 : 12;
      h = mix64({k.guest, k.requester, k.pasid_valid, k.pasid[19:0], 23'd0} ^
                (large_page ? longint'(k.page >> 9) << 1 : (longint'(k.page) << 1) | 1) ^
                (longint'(version(k, size)) << 56));
      g = mix64(h);
      r = '0;
      if (int'(h % 100) < status2_percent) begin
        r.status = 2'd2;
      end else if (int'(h % 100) < status2_percent + status1_percent) begin
        r.status = 2'd1;
      end else begin
        r.status = 2'd0;
        r.size   = 6'(size);
        r.page   = large_page ? {g[51:9], 9'd0} : g[51:0];
        r.read   = g[60] | g[61];
        r.write  = g[62];
        r.exe    = g[63];
        r.priv   = h[40];
      end
      return r;
    endfunction

    function void change(key_t k, int size);
      prq_change c;
      c = new();
      c.key = k;
      c.size = size;
      changes.push_back(c);
    endfunction
  endclass

  // Value of a port-visible quantity over time
  class prq_trace;
    longint times[$];
    longint values[$];
    longint initial_value;

    function void set(longint t, longint v);
      times.push_back(t);
      values.push_back(v);
      if (times.size() > 1024) begin
        initial_value = values[0];
        void'(times.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function longint at(longint t);
      longint v;
      v = initial_value;
      foreach (times[i]) begin
        if (times[i] <= t)
          v = values[i];
      end
      return v;
    endfunction

    function longint current();
      return (values.size() > 0) ? values[$] : initial_value;
    endfunction

    function void clear(longint v);
      times.delete();
      values.delete();
      initial_value = v;
    endfunction
  endclass

  // Model records
  class prq_request;
    int     id;
    key_t   key;
    logic [9:0] tag;
    logic   no_write;
    logic   exe;
    logic   priv;
    longint t_arrive;
  endclass

  class prq_walk;
    int      serial;
    int      id;
    key_t    key;
    longint  t_req;
    bit      responded;
    longint  t_rsp;
    result_t result;
  endclass

  class prq_inval;
    logic [7:0]  tag;
    logic [3:0]  guest;
    logic [15:0] requester;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic [51:0] base;
    logic [5:0]  size;
    longint      t_change;
    longint      t_cmd;
    bit          sent;
    longint      t_tx;
    int          itag;
    bit          done;
    longint      t_icpl;
  endclass

  class prq_answer;
    logic [3:0]  guest;
    logic [15:0] requester;
    logic [8:0]  group;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic [3:0]  code;
    longint      t_created;
    bit          owed;
  endclass

  class prq_done;
    logic [7:0] tag;
    int         itag;
    longint     t_icpl;
    int         beat;
  endclass

  // Group tracker states
  localparam int ROW_FREE   = 0;
  localparam int ROW_OPEN   = 1;
  localparam int ROW_CLOSED = 2;

  class prq_group;
    logic [3:0]  guest;
    logic [15:0] requester;
    logic [8:0]  group;
    logic        pasid_valid;
    logic [19:0] pasid;
    bit          lost;
  endclass

  // Scoreboard and prediction of every port
  class prq_model;
    int     errors;
    int     verbose;
    longint now;
    bit     fence_checks;

    // Translation
    prq_request outstanding[int];
    int         pending_by_key[string];
    prq_walk    walk_by_id[int];
    prq_walk    walks_by_key[string][$];
    int         request_serial;
    int         walk_serial;
    int         block_credits;
    longint     rsp_credit_due[$];
    int         translations_in;
    int         completions_out;

    // Fence
    prq_inval   invals[$];
    prq_inval   unsent[$];
    prq_inval   itag_owner[int];
    longint     change_time[int];
    prq_done    done_expect[$];
    int         icpl_beats;
    int         inv_requests_out;

    // Page requests and groups
    int          row_state[256];
    prq_group    row_group[256];
    longint      row_settle[256];
    prq_group    lost_list[$];
    prq_answer   answers[$];
    int          responses_out;
    int          filed_count;
    int          dropped_count;
    int          owed_count;

    // Queues and rings
    logic [127:0] pending_desc[16][$];
    longint       pending_time[16][$];
    int           written[16];
    prq_trace     written_trace[16];
    int           tail[16];
    int           written_since_msi[16];
    longint       msi_due[16];
    int           msi_count[16];
    int           overflow_state[16];
    longint       overflow_changed[16];
    int           head_requested[16];
    prq_trace     head_trace[16];
    longint       control_changed[16];
    longint       last_filed[16];
    int           msi_owed[16];
    longint       msi_owed_since[16];
    bit           msi_maybe[16];
    int           turn_queue;
    int           turn_beats;
    longint       turn_first;
    longint       turn_start;
    bit           turn_msi;
    int           longest_turn;
    longint       last_turn_start[16];

    // Registers
    logic [31:0] queue_reg[16][10];
    prq_trace    counter_trace[4];
    int          counters[4];

    function new();
      fence_checks = 1;
      verbose = 0;
      for (int q = 0; q < 16; q++) begin
        written_trace[q] = new();
        head_trace[q] = new();
      end
      for (int c = 0; c < 4; c++) begin
        counter_trace[c] = new();
      end
      reset_state(0);
    endfunction

    // Stop after a few errors so that one fault does not flood the log
    function void fail(string msg);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", now, msg);
      $error("%s", msg);
      if (errors >= 10) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string msg);
      if (verbose > 0)
        $display("[%0d] %s", now, msg);
    endfunction

    // Core reset discards everything behind the ports
    function void reset_state(longint t);
      now = t;
      outstanding.delete();
      pending_by_key.delete();
      walk_by_id.delete();
      walks_by_key.delete();
      block_credits = 8;
      rsp_credit_due.delete();
      invals.delete();
      unsent.delete();
      itag_owner.delete();
      change_time.delete();
      done_expect.delete();
      lost_list.delete();
      answers.delete();
      turn_queue = -1;
      turn_beats = 0;
      turn_first = t;
      turn_start = t;
      longest_turn = 0;
      for (int q = 0; q < 16; q++)
        last_turn_start[q] = -1;
      for (int r = 0; r < 256; r++) begin
        row_state[r] = ROW_FREE;
        row_group[r] = null;
        row_settle[r] = t;
      end
      for (int q = 0; q < 16; q++) begin
        pending_desc[q].delete();
        pending_time[q].delete();
        written[q] = 0;
        written_trace[q].clear(0);
        tail[q] = 0;
        written_since_msi[q] = 0;
        msi_due[q] = 0;
        overflow_state[q] = 0;
        overflow_changed[q] = t;
        head_requested[q] = 0;
        head_trace[q].clear(0);
        control_changed[q] = t;
        last_filed[q] = -1000;
        msi_owed[q] = 0;
        msi_owed_since[q] = 0;
        msi_maybe[q] = 0;
        for (int i = 0; i < 10; i++)
          queue_reg[q][i] = '0;
      end
      for (int c = 0; c < 4; c++) begin
        counters[c] = 0;
        counter_trace[c].clear(0);
      end
    endfunction

    function string key_string(key_t k);
      return $sformatf("%h", k);
    endfunction

    function int request_index(logic [3:0] guest, logic [15:0] requester, logic [9:0] tag);
      return int'({guest, requester, tag});
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    function bit pasid_match(logic pv_a, logic [19:0] pasid_a, logic pv_b, logic [19:0] pasid_b);
      return (pv_a == pv_b) && (pasid_a == pasid_b);
    endfunction

    function void count_event(int which, int amount);
      counters[which] = counters[which] + amount;
      if (counters[which] > 65535)
        counters[which] = 65535;
      counter_trace[which].set(now, counters[which]);
    endfunction

    // RX ---------------------------------------------------------------
    function void rx_accepted(logic [255:0] d, logic [3:0] guest, longint t);
      now = t;
      note($sformatf("rx kind %0d guest %0d %h", d[3:0], guest, d[159:0]));
      case (int'(d[3:0]))
        RX_TRANSLATE: translation_request(d, guest);
        RX_PAGE:      page_request(d, guest);
        RX_ICPL:      inval_complete(d[159:128]);
        default:      count_event(0, 1);
      endcase
    endfunction

    function void translation_request(logic [255:0] d, logic [3:0] guest);
      prq_request r;
      int index;
      r = new();
      r.id = request_serial++;
      r.key.guest = guest;
      r.key.requester = d[23:8];
      r.key.pasid_valid = d[37];
      r.key.pasid = d[57:38];
      r.key.page = d[115:64];
      r.tag = d[33:24];
      r.no_write = d[34];
      r.exe = d[35];
      r.priv = d[36];
      r.t_arrive = now;
      index = request_index(guest, r.key.requester, r.tag);
      if (outstanding.exists(index))
        fail($sformatf("bench reused tag %0d of requester %04h while outstanding", r.tag, r.key.requester));
      outstanding[index] = r;
      if (pending_by_key.exists(key_string(r.key)))
        pending_by_key[key_string(r.key)]++;
      else
        pending_by_key[key_string(r.key)] = 1;
      translations_in++;
    endfunction

    // Walker -----------------------------------------------------------
    function int walk_requested(logic [127:0] d, longint t);
      prq_walk w;
      key_t k;
      string ks;
      now = t;
      k = walk_request_key(d);
      ks = key_string(k);
      if (d[127:99] != 0)
        fail($sformatf("walk request bits 127:99 not zero: %h", d));
      if (block_credits <= 0)
        fail("walk request sent without a credit");
      block_credits--;
      if (walk_by_id.exists(int'(d[5:0])))
        fail($sformatf("walk request reuses walk ID %0d while outstanding", d[5:0]));
      if (!pending_by_key.exists(ks) || pending_by_key[ks] == 0)
        fail($sformatf("walk request for a key with no outstanding request: %s", key_text(k)));

      // A second walk of one key needs an invalidation that marked the first. The fence may accept an
      // invalidation long after the command port took it, so one whose request had not left on TX before the
      // first walk can have marked it.
      if (walks_by_key.exists(ks)) begin
        prq_walk list[$];
        list = walks_by_key[ks];
        foreach (list[i]) begin
          if (!list[i].responded && !marking_inval(k, list[i].t_req - 200, t))
            fail($sformatf("second walk of %s while walk %0d is in flight and unmarked", key_text(k), list[i].id));
        end
      end

      w = new();
      w.serial = walk_serial++;
      w.id = int'(d[5:0]);
      w.key = k;
      w.t_req = t;
      walk_by_id[w.id] = w;
      walks_by_key[ks].push_back(w);
      note($sformatf("walk %0d id %0d %s", w.serial, w.id, key_text(k)));
      return w.serial;
    endfunction

    function bit marking_inval(key_t k, longint from, longint to);
      foreach (invals[i]) begin
        if (pasid_match(invals[i].pasid_valid, invals[i].pasid, k.pasid_valid, k.pasid) &&
            invals[i].t_cmd <= to && !(invals[i].sent && invals[i].t_tx < from))
          return 1;
      end
      return 0;
    endfunction

    function void walk_credit_returned();
      block_credits++;
      if (block_credits > 8)
        fail("walk request credits above 8");
    endfunction

    function void walk_responded(int id, result_t r, longint t);
      prq_walk w;
      now = t;
      note($sformatf("walk response id %0d status %0d", id, r.status));
      if (!walk_by_id.exists(id)) begin
        fail($sformatf("bench answered walk ID %0d that is not outstanding", id));
        return;
      end
      w = walk_by_id[id];
      w.responded = 1;
      w.t_rsp = t;
      w.result = r;
      walk_by_id.delete(id);
      rsp_credit_due.push_back(t + 1);
    endfunction

    function void walk_rsp_credit_seen(longint t);
      now = t;
      if (rsp_credit_due.size() == 0) begin
        fail("walk response credit returned with no response");
        return;
      end
      if (rsp_credit_due[0] != t)
        fail($sformatf("walk response credit in cycle %0d, expected in cycle %0d", t, rsp_credit_due[0]));
      void'(rsp_credit_due.pop_front());
    endfunction

    // TX ---------------------------------------------------------------
    function void tx_message(logic [255:0] d, longint t);
      now = t;
      note($sformatf("tx %h", d[127:0]));
      if (d[255:128] != 0)
        fail($sformatf("TX bits 255:128 not zero: %h", d[255:128]));
      case (int'(d[3:0]))
        TX_CPL:  check_completion(d[127:0]);
        TX_PGR:  check_group_response(d[127:0]);
        TX_INV:  check_inval_request(d[127:0]);
        default: fail($sformatf("TX message of kind %0d: %h", d[3:0], d[127:0]));
      endcase
    endfunction

    function void check_completion(logic [127:0] d);
      prq_request r;
      prq_walk    w;
      prq_walk    candidates[$];
      prq_walk    list[$];
      string      ks;
      int         index;
      logic [127:0] expected;
      bit         single_walk;
      int         size;

      index = request_index(d[7:4], d[23:8], d[33:24]);
      if (!outstanding.exists(index)) begin
        fail($sformatf("completion with no outstanding request: %h", d));
        return;
      end
      r = outstanding[index];
      ks = key_string(r.key);

      // Find the walk whose result the completion carries
      if (walks_by_key.exists(ks))
        list = walks_by_key[ks];
      foreach (list[i]) begin
        if (list[i].responded && list[i].t_rsp < now &&
            tx_completion(r.key, r.tag, r.no_write, r.exe, r.priv, list[i].result) == d)
          candidates.push_back(list[i]);
      end
      if (candidates.size() == 0) begin
        expected = '0;
        foreach (list[i]) begin
          if (list[i].responded)
            expected = tx_completion(r.key, r.tag, r.no_write, r.exe, r.priv, list[i].result);
        end
        fail($sformatf("completion for %s tag %0d matches no walk result\n  got      %h\n  expected %h",
                       key_text(r.key), r.tag, d, expected));
        remove_request(index, r);
        return;
      end

      // Status 0 results carry the walk serial, so they name one walk. Otherwise take the latest walk, which
      // is the one that the checks below are least likely to fault.
      single_walk = (candidates.size() == 1) && (candidates[0].result.status == 2'd0);
      w = candidates[0];
      foreach (candidates[i]) begin
        if (candidates[i].t_req > w.t_req)
          w = candidates[i];
      end

      // No request joins a walk that an earlier invalidation marked
      foreach (invals[i]) begin
        if (invals[i].sent && invals[i].t_tx < r.t_arrive && w.t_req < invals[i].t_cmd &&
            pasid_match(invals[i].pasid_valid, invals[i].pasid, r.key.pasid_valid, r.key.pasid) && single_walk)
          fail($sformatf("request of %s tag %0d arrived after invalidation tag %0d was sent, yet got the result of walk %0d requested before it",
                         key_text(r.key), r.tag, invals[i].tag, w.serial));
      end

      // Fence rules, by PASID and overlap; a result of status 1 or 2 covers its one requested page
      if (fence_checks) begin
        size = (w.result.status == 2'd0) ? int'(w.result.size) : 12;
        foreach (invals[i]) begin
          prq_inval v;
          v = invals[i];
          if (!pasid_match(v.pasid_valid, v.pasid, r.key.pasid_valid, r.key.pasid) ||
              !ranges_overlap(v.base, int'(v.size), r.key.page, size))
            continue;

          // Held: a request that arrived after the invalidation request left joins no walk that the
          // invalidation marked, and its completion reaches the fence after the invalidation was accepted. A
          // later invalidation of the PASID may have marked the walk since, and completions of marked walks
          // are not held.
          if (v.sent && v.t_tx < r.t_arrive && (!v.done || now <= v.t_icpl) && !marking_candidate(v, r))
            fail($sformatf("completion of %s tag %0d (arrived %0d) overlaps invalidation tag %0d (sent %0d) and left before its completion",
                           key_text(r.key), r.tag, r.t_arrive, v.tag, v.t_tx));

          // Device view: results of requests issued before the invalidation arrived are discarded
          if (v.guest == r.key.guest && v.requester == r.key.requester && v.sent && v.t_tx < now &&
              !(r.t_arrive <= v.t_tx) && w.t_req < v.t_change)
            fail($sformatf("stale translation of %s tag %0d reached the device after invalidation tag %0d",
                           key_text(r.key), r.tag, v.tag));
        end
      end

      remove_request(index, r);
      completions_out++;
    endfunction

    // Another invalidation of the PASID that may have marked the request's walk: one whose request had not
    // left before the translation request arrived
    function bit marking_candidate(prq_inval v, prq_request r);
      foreach (invals[i]) begin
        if (invals[i] != v && pasid_match(invals[i].pasid_valid, invals[i].pasid, v.pasid_valid, v.pasid) &&
            invals[i].t_cmd <= now && !(invals[i].sent && invals[i].t_tx < r.t_arrive))
          return 1;
      end
      return 0;
    endfunction

    function void remove_request(int index, prq_request r);
      string ks;
      ks = key_string(r.key);
      outstanding.delete(index);
      pending_by_key[ks]--;
      if (pending_by_key[ks] == 0) begin
        pending_by_key.delete(ks);
        // Forget walks of the key once nothing can join them
        if (walks_by_key.exists(ks)) begin
          prq_walk keep[$];
          prq_walk list[$];
          list = walks_by_key[ks];
          foreach (list[i]) begin
            if (!list[i].responded)
              keep.push_back(list[i]);
          end
          if (keep.size() == 0)
            walks_by_key.delete(ks);
          else
            walks_by_key[ks] = keep;
        end
      end
    endfunction

    function void check_group_response(logic [127:0] d);
      prq_answer a;
      int found;
      found = -1;
      foreach (answers[i]) begin
        if (answers[i].guest == d[7:4] && answers[i].requester == d[23:8] && answers[i].group == d[32:24]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("page group response that nothing owes: %h", d));
        return;
      end
      a = answers[found];
      answers.delete(found);
      if (d != tx_group_response(a.guest, a.requester, a.group, a.pasid_valid, a.pasid, a.code))
        fail($sformatf("page group response fields\n  got      %h\n  expected %h", d,
                       tx_group_response(a.guest, a.requester, a.group, a.pasid_valid, a.pasid, a.code)));
      if (fence_checks) begin
        foreach (invals[i]) begin
          prq_inval v;
          v = invals[i];
          if (pasid_match(v.pasid_valid, v.pasid, a.pasid_valid, a.pasid) && v.sent && v.t_tx < a.t_created &&
              (!v.done || a.t_created < v.t_icpl) && (!v.done || now <= v.t_icpl))
            fail($sformatf("page group response of group %0d left before invalidation tag %0d of its PASID completed",
                           a.group, v.tag));
        end
      end
      responses_out++;
    endfunction

    function void check_inval_request(logic [127:0] d);
      prq_inval v;
      int itag;
      if (unsent.size() == 0) begin
        fail($sformatf("invalidation request with no accepted invalidation: %h", d));
        return;
      end
      v = unsent.pop_front();
      itag = int'(d[63:59]);
      if (itag > 15 || itag_owner.exists(itag))
        fail($sformatf("invalidation request uses ITAG %0d, which is not free", itag));
      if (d != tx_inval_request(v.guest, v.requester, v.pasid_valid, v.pasid, 5'(itag), v.base, v.size))
        fail($sformatf("invalidation request fields\n  got      %h\n  expected %h", d,
                       tx_inval_request(v.guest, v.requester, v.pasid_valid, v.pasid, 5'(itag), v.base, v.size)));
      v.sent = 1;
      v.t_tx = now;
      v.itag = itag;
      itag_owner[itag] = v;
      inv_requests_out++;
    endfunction

    // Command port -----------------------------------------------------
    function void set_change_time(logic [7:0] tag, longint t);
      change_time[int'(tag)] = t;
    endfunction

    function void cmd_accepted(logic [127:0] d, longint t);
      now = t;
      note($sformatf("cmd %h", d));
      case (int'(d[3:0]))
        CMD_PGR: group_response_command(d);
        CMD_INV: begin
          prq_inval v;
          v = new();
          v.tag = d[11:4];
          v.guest = d[15:12];
          v.requester = d[31:16];
          v.pasid_valid = d[45];
          v.pasid = d[65:46];
          v.base = d[117:66];
          v.size = d[123:118];
          v.t_cmd = now;
          v.t_change = change_time.exists(int'(v.tag)) ? change_time[int'(v.tag)] : now;
          invals.push_back(v);
          unsent.push_back(v);
        end
        default: count_event(2, 1);
      endcase
    endfunction

    // No invalidation pending now, and none completed in the last few cycles
    function bit fence_quiet(int settle);
      foreach (invals[i]) begin
        if (!invals[i].done || invals[i].t_icpl + settle > now)
          return 0;
      end
      return 1;
    endfunction

    function int pending_invals();
      int n;
      n = 0;
      foreach (invals[i]) begin
        if (!invals[i].done)
          n++;
      end
      return n;
    endfunction

    function void inval_complete(logic [31:0] itags);
      bit unknown;
      icpl_beats++;
      unknown = 0;
      for (int j = 0; j < 32; j++) begin
        if (!itags[j])
          continue;
        if (j < 16 && itag_owner.exists(j)) begin
          prq_done e;
          prq_inval v;
          v = itag_owner[j];
          v.done = 1;
          v.t_icpl = now;
          itag_owner.delete(j);
          e = new();
          e.tag = v.tag;
          e.itag = j;
          e.t_icpl = now;
          e.beat = icpl_beats;
          done_expect.push_back(e);
        end else begin
          unknown = 1;
        end
      end
      if (unknown)
        count_event(3, 1);
    endfunction

    // One pulse per completed invalidation; within one beat the lowest ITAG goes first, across beats any order
    function void cmd_done_seen(logic [7:0] tag, longint t);
      prq_done e;
      int found;
      now = t;
      note($sformatf("cmd_done tag %0d", tag));
      found = -1;
      foreach (done_expect[i]) begin
        if (done_expect[i].tag == tag && done_expect[i].t_icpl < t) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("cmd_done_valid with tag %0d, which names no completed invalidation not yet reported", tag));
        return;
      end
      e = done_expect[found];
      foreach (done_expect[i]) begin
        if (done_expect[i].beat == e.beat && done_expect[i].itag < e.itag) begin
          fail($sformatf("cmd_done tag %0d (ITAG %0d) before tag %0d (ITAG %0d) of the same invalidation completion",
                         tag, e.itag, done_expect[i].tag, done_expect[i].itag));
          break;
        end
      end
      done_expect.delete(found);
    endfunction

    // Groups -----------------------------------------------------------
    function prq_group find_lost(logic [3:0] guest, logic [15:0] requester, logic [8:0] group);
      foreach (lost_list[i]) begin
        if (lost_list[i].guest == guest && lost_list[i].requester == requester && lost_list[i].group == group)
          return lost_list[i];
      end
      return null;
    endfunction

    function void owe_answer(prq_group g);
      prq_answer a;
      a = new();
      a.guest = g.guest;
      a.requester = g.requester;
      a.group = g.group;
      a.pasid_valid = g.pasid_valid;
      a.pasid = g.pasid;
      a.code = 4'd0;
      a.t_created = now;
      a.owed = 1;
      answers.push_back(a);
      owed_count++;
    endfunction

    function void page_request(logic [255:0] d, logic [3:0] guest);
      prq_group g;
      int row;
      int q;
      logic [15:0] requester;
      logic [8:0] group;
      logic last;
      requester = d[23:8];
      group = d[124:116];
      last = d[125];
      row = group_row(guest, requester, group);
      q = int'(guest);

      // Lost group without a row
      g = find_lost(guest, requester, group);
      if (g != null) begin
        drop_request(q, 0);
        if (last) begin
          owe_answer(g);
          foreach (lost_list[i]) begin
            if (lost_list[i] == g) begin
              lost_list.delete(i);
              break;
            end
          end
        end
        return;
      end

      // Group that holds its row
      if (row_state[row] == ROW_OPEN && row_group[row].guest == guest && row_group[row].requester == requester &&
          row_group[row].group == group) begin
        g = row_group[row];
        if (g.lost) begin
          drop_request(q, 0);
        end else if (pending_desc[q].size() >= QUEUE_DEPTH) begin
          drop_request(q, 1);
          g.lost = 1;
        end else begin
          file_request(d, guest);
        end
        if (last) begin
          if (g.lost) begin
            owe_answer(g);
            row_state[row] = ROW_FREE;
            row_group[row] = null;
            row_settle[row] = now + 64;
          end else begin
            row_state[row] = ROW_CLOSED;
          end
        end
        return;
      end

      g = new();
      g.guest = guest;
      g.requester = requester;
      g.group = group;
      g.pasid_valid = d[37];
      g.pasid = d[57:38];

      // Row taken by another group
      if (row_state[row] != ROW_FREE) begin
        drop_request(q, 0);
        g.lost = 1;
        if (last)
          owe_answer(g);
        else if (lost_list.size() < LOST_ENTRIES)
          lost_list.push_back(g);
        else
          note("lost group not tracked: lost-group entries full");
        return;
      end

      // First request of a new group
      if (pending_desc[q].size() >= QUEUE_DEPTH) begin
        drop_request(q, 1);
        row_settle[row] = now + 64;
        if (last)
          owe_answer(g);
        else
          fail("bench error: first request of a multi-request group dropped on a full queue");
        return;
      end
      file_request(d, guest);
      row_group[row] = g;
      row_state[row] = last ? ROW_CLOSED : ROW_OPEN;
    endfunction

    function void drop_request(int q, bit queue_full);
      dropped_count++;
      if (queue_full) begin
        overflow_state[q] = 1;
        overflow_changed[q] = now;
      end else if (overflow_state[q] == 0) begin
        overflow_state[q] = 2;
        overflow_changed[q] = now;
      end
    endfunction

    function void file_request(logic [255:0] d, logic [3:0] guest);
      int q;
      q = int'(guest);
      pending_desc[q].push_back(descriptor(guest, d[23:8], d[124:116], d[125], d[126], d[127], d[37], d[57:38],
                                           d[115:64]));
      pending_time[q].push_back(now);
      last_filed[q] = now;
      msi_due[q] = 0;
      filed_count++;
    endfunction

    function void group_response_command(logic [127:0] d);
      int row;
      prq_group g;
      prq_answer a;
      row = group_row(d[15:12], d[31:16], d[40:32]);
      g = row_group[row];
      if (row_state[row] == ROW_CLOSED && g != null && g.guest == d[15:12] && g.requester == d[31:16] &&
          g.group == d[40:32]) begin
        a = new();
        a.guest = g.guest;
        a.requester = g.requester;
        a.group = g.group;
        a.pasid_valid = g.pasid_valid;
        a.pasid = g.pasid;
        a.code = d[44:41];
        a.t_created = now;
        a.owed = 0;
        answers.push_back(a);
        row_state[row] = ROW_FREE;
        row_group[row] = null;
        row_settle[row] = now + 64;
      end else begin
        count_event(1, 1);
      end
    endfunction

    function bit row_usable(int row);
      return row_state[row] == ROW_FREE && row_settle[row] <= now;
    endfunction

    function int answers_pending();
      return answers.size();
    endfunction

    // Memory writes ------------------------------------------------------
    function longint ring_base(int q);
      return {queue_reg[q][1], queue_reg[q][0][31:5], 5'd0};
    endfunction

    function int ring_size(int q);
      return 1 << int'(queue_reg[q][2][3:0]);
    endfunction

    function longint msi_address(int q);
      return {queue_reg[q][8], queue_reg[q][7][31:2], 2'd0};
    endfunction

    function bit queue_enabled(int q);
      return queue_reg[q][5][0];
    endfunction

    function void mem_write(logic [58:0] addr, logic [255:0] data, logic [31:0] strb, longint t, longint t_raised);
      longint byte_addr;
      int q;
      now = t;
      note($sformatf("mem write %h strobe %h raised %0d", {addr, 5'd0}, strb, t_raised));
      byte_addr = longint'({addr, 5'd0});
      q = -1;
      for (int i = 0; i < 16; i++) begin
        if (queue_reg[i][2][3:0] != 0 && byte_addr >= ring_base(i) &&
            byte_addr < ring_base(i) + 16 * longint'(ring_size(i)))
          q = i;
      end
      if (q >= 0) begin
        descriptor_write(q, byte_addr, data, strb, t_raised);
        return;
      end
      for (int i = 0; i < 16; i++) begin
        if (queue_reg[i][5][1] && (msi_address(i) >> 5) == (byte_addr >> 5) && q < 0)
          q = i;
      end
      if (q >= 0) begin
        msi_write(q, data, strb, t_raised);
        return;
      end
      fail($sformatf("memory write to an address of no ring or MSI: %h strobe %h", byte_addr, strb));
    endfunction

    function void descriptor_write(int q, longint byte_addr, logic [255:0] data, logic [31:0] strb, longint t_raised);
      int slot;
      int size;
      size = ring_size(q);
      if (strb != 32'h0000FFFF && strb != 32'hFFFF0000 && strb != 32'hFFFFFFFF)
        fail($sformatf("descriptor write strobe %h", strb));
      if (!queue_enabled(q))
        fail($sformatf("descriptor write of disabled queue %0d", q));

      // A beat of another queue ends the turn in progress
      if (turn_queue != q) begin
        if (turn_queue >= 0)
          end_turn(turn_queue, t_raised, 0);
        turn_queue = q;
        turn_beats = 0;
        // The block may prepare a turn while the write port holds the previous one, so the turn's count and
        // ring space may be read as early as the previous turn's first beat
        turn_start = turn_first;
        turn_first = t_raised;
        turn_msi = queue_reg[q][5][1];
        written_since_msi[q] = 0;
        turn_order_check(q, t_raised);
      end
      turn_beats++;
      if (turn_beats > 8)
        turn_fairness_check(q, t_raised);

      for (int h = 0; h < 2; h++) begin
        if (strb[16 * h] !== 1'b1)
          continue;
        slot = int'((byte_addr + 16 * h - ring_base(q)) / 16);
        if (slot != tail[q] % size)
          fail($sformatf("queue %0d wrote ring slot %0d, expected slot %0d", q, slot, tail[q] % size));
        if (((slot + 1) % size) == (head_requested[q] % size))
          fail($sformatf("queue %0d wrote slot %0d into a full ring (head %0d)", q, slot, head_requested[q]));
        if (pending_desc[q].size() == 0) begin
          fail($sformatf("queue %0d wrote a descriptor that was never filed: %h", q, data[128 * h +: 128]));
        end else begin
          if (data[128 * h +: 128] != pending_desc[q][0])
            fail($sformatf("queue %0d descriptor\n  got      %h\n  expected %h", q, data[128 * h +: 128],
                           pending_desc[q][0]));
          void'(pending_desc[q].pop_front());
          void'(pending_time[q].pop_front());
        end
        tail[q] = (slot + 1) % size;
        written[q]++;
        written_since_msi[q]++;
        written_trace[q].set(now, written[q]);
      end
      if (pending_desc[q].size() == 0 && queue_reg[q][5][1])
        msi_due[q] = now + 96;
    endfunction

    // Ring full by a head value that the block may have read when the turn started
    function bit ring_full_at_start(int q, longint t_start, longint t_first);
      int size;
      size = ring_size(q);
      if ((tail[q] + 1) % size == int'(head_trace[q].at(t_start - SKEW)) % size)
        return 1;
      foreach (head_trace[q].times[i]) begin
        if (head_trace[q].times[i] > t_start - SKEW && head_trace[q].times[i] <= t_first &&
            (tail[q] + 1) % size == int'(head_trace[q].values[i]) % size)
          return 1;
      end
      return 0;
    endfunction

    // A turn ends when its queue is empty, its ring is full, it is disabled, or after 8 beats. The block reads
    // the queue's count, as it reads ring space, when the turn starts, so descriptors filed later wait for the
    // next turn.
    function void end_turn(int q, longint t, bit by_msi);
      bit left;
      left = pending_time[q].size() > 0 && pending_time[q][0] < turn_start - SKEW;
      if (left && queue_enabled(q) && control_changed[q] < t - SKEW && !ring_full_at_start(q, turn_start, turn_first) &&
          turn_beats < 8)
        fail($sformatf("turn of queue %0d ended in cycle %0d after %0d beats while it held %0d descriptors, the first filed in cycle %0d before the turn started, and its ring had space",
                       q, t, turn_beats, pending_time[q].size(), pending_time[q][0]));
      if (turn_beats > longest_turn)
        longest_turn = turn_beats;

      // MSI enable written during the turn: the block may or may not follow the turn with an MSI
      if (!by_msi && written_since_msi[q] > 0) begin
        if (control_changed[q] >= turn_first - SKEW) begin
          msi_maybe[q] = 1;
        end else if (turn_msi && queue_reg[q][5][1]) begin
          if (msi_owed[q] == 0)
            msi_owed_since[q] = t;
          msi_owed[q]++;
        end
        written_since_msi[q] = 0;
      end
      if (turn_queue == q)
        turn_queue = -1;
    endfunction

    // Queues take turns: a queue takes no second turn while another queue that waited since before its first
    // has had none
    function void turn_order_check(int q, longint t);
      longint previous;
      previous = last_turn_start[q];
      last_turn_start[q] = t;
      if (previous < 0)
        return;
      for (int p = 0; p < 16; p++) begin
        int size;
        if (p == q || !queue_enabled(p) || control_changed[p] >= previous - SKEW || pending_time[p].size() == 0 ||
            pending_time[p][0] >= previous - SKEW || last_turn_start[p] >= previous)
          continue;
        size = ring_size(p);
        if ((tail[p] + 1) % size == int'(head_trace[p].at(previous - SKEW)) % size)
          continue;
        fail($sformatf("queue %0d took a second turn in cycle %0d while queue %0d, waiting from cycle %0d, had none since cycle %0d",
                       q, t, p, pending_time[p][0], previous));
        return;
      end
    endfunction

    // Another queue has waited since long before this beat, and its ring has space
    function void turn_fairness_check(int q, longint t);
      for (int p = 0; p < 16; p++) begin
        int size;
        if (p == q || !queue_enabled(p) || control_changed[p] >= t - SKEW || pending_time[p].size() == 0 ||
            pending_time[p][0] >= t - SKEW)
          continue;
        size = ring_size(p);
        if ((tail[p] + 1) % size == int'(head_trace[p].at(t - SKEW)) % size)
          continue;
        fail($sformatf("turn of queue %0d reached %0d beats in cycle %0d while queue %0d waited from cycle %0d",
                       q, turn_beats, t, p, pending_time[p][0]));
        return;
      end
    endfunction

    function void msi_write(int q, logic [255:0] data, logic [31:0] strb, longint t_raised);
      int offset;
      offset = int'(msi_address(q) & 31);
      if (strb != (32'hF << offset))
        fail($sformatf("MSI of queue %0d strobe %h, expected %h", q, strb, 32'hF << offset));
      if (data[8 * offset +: 32] != queue_reg[q][9])
        fail($sformatf("MSI of queue %0d data %h, expected %h", q, data[8 * offset +: 32], queue_reg[q][9]));
      if (msi_owed[q] > 0) begin
        msi_owed[q]--;
        msi_owed_since[q] = t_raised;
      end else if (turn_queue == q && written_since_msi[q] > 0) begin
        end_turn(q, t_raised, 1);
        written_since_msi[q] = 0;
      end else if (msi_maybe[q]) begin
        msi_maybe[q] = 0;
      end else begin
        fail($sformatf("MSI of queue %0d with no turn that wrote a descriptor since the last one", q));
      end
      if (msi_owed[q] == 0 && written_since_msi[q] == 0)
        msi_due[q] = 0;
      msi_count[q]++;
    endfunction

    function int queue_pending(int q);
      return pending_desc[q].size();
    endfunction

    // Registers ----------------------------------------------------------
    function logic [31:0] queue_reg_mask(int index);
      case (index)
        0: return 32'hFFFFFFE0;
        1: return 32'hFFFFFFFF;
        2: return 32'h0000000F;
        3: return 32'h00007FFF;
        4: return 32'h00007FFF;
        5: return 32'h00000003;
        6: return 32'h00000001;
        7: return 32'hFFFFFFFC;
        8: return 32'hFFFFFFFF;
        9: return 32'hFFFFFFFF;
        default: return 32'h0;
      endcase
    endfunction

    // Writes take effect when requested: the block may act on one before its acknowledge
    function void reg_write(int byte_addr, logic [31:0] data, longint t);
      int q;
      int index;
      now = t;
      if (byte_addr < 'h400 || byte_addr >= 'h800)
        return;
      q = (byte_addr - 'h400) / 'h40;
      index = ((byte_addr - 'h400) % 'h40) / 4;
      if (index > 9)
        return;
      case (index)
        4: begin
          if (!queue_enabled(q))
            tail[q] = int'(data & 32'h7FFF);
        end
        6: begin
          if (data[0]) begin
            overflow_state[q] = 0;
            overflow_changed[q] = now;
          end
        end
        default: queue_reg[q][index] = data & queue_reg_mask(index);
      endcase
      if (index == 3) begin
        head_requested[q] = int'(queue_reg[q][3]);
        head_trace[q].set(now, head_requested[q]);
      end
      if (index == 5)
        control_changed[q] = now;
    endfunction

    function void reg_read_check(int byte_addr, logic [31:0] data, longint t_req, longint t_ack);
      logic [31:0] expected;
      int q;
      int index;
      now = t_ack;
      if (byte_addr == 'h000) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads %h", data));
        return;
      end
      if (byte_addr >= 'h008 && byte_addr <= 'h014) begin
        counter_check((byte_addr - 'h008) / 4, data, t_req, t_ack);
        return;
      end
      if (byte_addr >= 'h400 && byte_addr < 'h800) begin
        q = (byte_addr - 'h400) / 'h40;
        index = ((byte_addr - 'h400) % 'h40) / 4;
        if (index == 4) begin
          tail_check(q, data, t_req, t_ack);
          return;
        end
        if (index == 6) begin
          if (data[31:1] != 0)
            fail($sformatf("Q_STATUS of queue %0d reads %h", q, data));
          if (overflow_changed[q] < t_req - SKEW) begin
            if (overflow_state[q] == 1 && data[0] != 1'b1)
              fail($sformatf("Q_STATUS overflow of queue %0d not set after a drop on a full queue", q));
            if (overflow_state[q] == 0 && data[0] != 1'b0)
              fail($sformatf("Q_STATUS overflow of queue %0d set with no drop", q));
          end
          return;
        end
        if (index <= 9) begin
          if (data != queue_reg[q][index])
            fail($sformatf("queue %0d register offset %0h reads %h, expected %h", q, index * 4, data,
                           queue_reg[q][index]));
          return;
        end
      end
      if (data != 0)
        fail($sformatf("unlisted register %h reads %h", byte_addr, data));
    endfunction

    function void counter_check(int which, logic [31:0] data, longint t_req, longint t_ack);
      longint low;
      longint high;
      string names[4];
      names[0] = "RX_UNKNOWN";
      names[1] = "RSP_DROPPED";
      names[2] = "CMD_UNKNOWN";
      names[3] = "ITAG_UNKNOWN";
      low = counter_trace[which].at(t_req - SKEW);
      high = counter_trace[which].at(t_ack);
      if (data[31:16] != 0 || longint'(data) < low || longint'(data) > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[which], data, low, high));
    endfunction

    // The tail register may lag the port by the skew window
    function void tail_check(int q, logic [31:0] data, longint t_req, longint t_ack);
      longint low;
      longint high;
      int size;
      int distance;
      size = ring_size(q);
      low = written_trace[q].at(t_req - SKEW);
      high = written_trace[q].at(t_ack);
      if (high == low) begin
        if (data != tail[q])
          fail($sformatf("Q_TAIL of queue %0d reads %0d, expected %0d", q, data, tail[q]));
        return;
      end
      distance = (tail[q] - int'(data) + size) % size;
      if (data[31:15] != 0 || int'(data) >= size || distance > int'(high - low))
        fail($sformatf("Q_TAIL of queue %0d reads %0d, expected %0d or up to %0d slots before it", q, data,
                       tail[q], high - low));
    endfunction

    // Periodic checks -----------------------------------------------------
    function void tick(longint t);
      now = t;
      if (rsp_credit_due.size() > 0 && rsp_credit_due[0] < t)
        fail($sformatf("walk response credit not returned in cycle %0d", rsp_credit_due[0]));
      foreach (done_expect[i]) begin
        if (done_expect[i].t_icpl + DONE_LIMIT < t) begin
          fail($sformatf("no cmd_done_valid for tag %0d within %0d cycles of its invalidation completion",
                         done_expect[i].tag, DONE_LIMIT));
          done_expect.delete(i);
          break;
        end
      end
      for (int q = 0; q < 16; q++) begin
        if (msi_due[q] != 0 && msi_due[q] < t) begin
          fail($sformatf("no MSI from queue %0d after its turn", q));
          msi_due[q] = 0;
        end
        if (msi_owed[q] > 0 && msi_owed_since[q] + 96 < t) begin
          fail($sformatf("queue %0d owes %0d MSI writes for turns that ended", q, msi_owed[q]));
          msi_owed[q] = 0;
        end
      end
    endfunction

    function string oldest_outstanding();
      prq_request oldest;
      oldest = null;
      foreach (outstanding[i]) begin
        if (oldest == null || outstanding[i].t_arrive < oldest.t_arrive)
          oldest = outstanding[i];
      end
      if (oldest == null)
        return "none";
      return $sformatf("%s tag %0d arrived in cycle %0d", key_text(oldest.key), oldest.tag, oldest.t_arrive);
    endfunction

    function void final_check();
      if (outstanding.num() != 0) begin
        foreach (outstanding[i]) begin
          fail($sformatf("%0d translation requests never completed, first %s tag %0d", outstanding.num(),
                         key_text(outstanding[i].key), outstanding[i].tag));
          break;
        end
      end
      if (walk_by_id.num() != 0)
        fail($sformatf("%0d walks never answered by the bench", walk_by_id.num()));
      if (answers.size() != 0)
        fail($sformatf("%0d page group responses never sent, first group %0d of requester %04h", answers.size(),
                       answers[0].group, answers[0].requester));
      if (unsent.size() != 0)
        fail($sformatf("%0d invalidation requests never sent", unsent.size()));
      if (done_expect.size() != 0)
        fail($sformatf("%0d cmd_done pulses missing", done_expect.size()));
      for (int q = 0; q < 16; q++) begin
        if (pending_desc[q].size() != 0 && queue_enabled(q))
          fail($sformatf("queue %0d still holds %0d descriptors", q, pending_desc[q].size()));
      end
    endfunction
  endclass

endpackage
