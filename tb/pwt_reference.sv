`timescale 1ns/1ps
// Posted-write matcher reference model
package pwt_reference;

  // Block sizes
  localparam int WAYS = 4;
  localparam int TAGS = 512;
  localparam int CLASSES = 4;
  localparam int CLASS_DEPTH = 128;
  localparam int SNOOP_ENTRIES = 16;

  // Register map
  localparam logic [7:0] REG_BACKOFF0 = 8'h00;
  localparam logic [7:0] REG_BACKOFF1 = 8'h01;
  localparam logic [7:0] REG_BACKOFF2 = 8'h02;
  localparam logic [7:0] REG_BACKOFF3 = 8'h03;
  localparam logic [7:0] REG_TX_CREDITS = 8'h04;
  localparam logic [7:0] REG_ERR_ANSWER = 8'h08;
  localparam logic [7:0] REG_ERR_OFFSET = 8'h09;
  localparam logic [7:0] REG_ERR_BEAT = 8'h0A;
  localparam logic [7:0] REG_LINES = 8'h0C;
  localparam logic [7:0] REG_RETRIES = 8'h0D;
  localparam logic [7:0] REG_SNOOPS = 8'h0E;
  localparam logic [7:0] REG_STATUS = 8'h0F;
  localparam int NODE = 1;

  // Port timing rules, in core_clk cycles
  localparam int COMPLETION_LIMIT = 8;
  localparam int FIRST_BEAT_LIMIT = 20;
  localparam int REISSUE_SLACK = 40;
  localparam int SNOOP_MISS_LIMIT = 8;
  localparam int SNOOP_SENT_BEFORE = 24;
  localparam int SNOOP_ACCEPT_WINDOW = 24;
  localparam int SNOOP_FREE_WINDOW = 3;
  localparam int SNOOP_LOOKUP = 4;
  localparam int READY_CORE_CYCLES = 64;
  localparam int READY_RING_CYCLES = 16;

  // Bench allowances where the rules give no number
  localparam int SNOOP_CONTENDED_LOOKUP = 48;
  localparam int SNOOP_HANG_LIMIT = 64;
  localparam int QUEUE_MARGIN = 16;
  localparam int CONFIG_SETTLE = 250;
  localparam int AT_ONCE = 4;

  typedef enum int {
    WRITE_WAITING,
    WRITE_FLIGHT,
    WRITE_BACKOFF,
    WRITE_DONE,
    WRITE_DROPPED
  } write_state_t;

  // Address fields
  function automatic logic [39:0] line_of(logic [45:0] address);
    return address[45:6];
  endfunction

  function automatic int slice_of(logic [45:0] address);
    return int'(address[7:6]);
  endfunction

  function automatic int set_of(logic [45:0] address);
    return int'(address[12:8]);
  endfunction

  function automatic int way_of_tag(int tag);
    return (tag >> 5) & 3;
  endfunction

  function automatic int make_tag(int slice, int way, int set);
    return (slice << 7) | (way << 5) | set;
  endfunction

  // Line contents, word 0 carries the write number
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] line_data(int id);
    logic [511:0] data;
    data[31:0] = id;
    for (int word = 1; word < 16; word++)
      data[word*32+:32] = mix32(id * 16 + word);
    return data;
  endfunction

  function automatic string hex_tag(int tag);
    return $sformatf("%03h(s%0d w%0d set%0d)", tag, tag >> 7, way_of_tag(tag), tag & 31);
  endfunction

  // Deterministic random numbers, independent of the simulator seed
  class pwt_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ seed;
      if (state == 0)
        state = 64'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // One line offered by the fabric
  class pwt_line;
    int id;
    logic [45:0] address;
    logic [7:0] source;
    logic [511:0] data;
    logic [63:0] byte_enable;
    int gap_before;
    int gap_between;
    bit first_only;
    bit last_only;

    function new(int id, logic [45:0] address, logic [63:0] byte_enable);
      this.id = id;
      this.address = address;
      this.source = id[7:0];
      this.data = line_data(id);
      this.byte_enable = byte_enable;
      gap_before = 0;
      gap_between = 0;
      first_only = 0;
      last_only = 0;
    endfunction
  endclass

  // One accepted write
  class pwt_write;
    int id;
    int epoch;
    logic [45:0] address;
    logic [39:0] line;
    logic [7:0] source;
    logic [511:0] data;
    logic [63:0] byte_enable;
    longint first_beat_time;
    longint accept_time;
    longint tag_time;
    write_state_t state;
    int tag;
    int sends;
    longint first_send;
    longint last_send;
    longint ack_time;
    longint cpl_time;
    longint retry_time;
    int retries;
    int attempt_low;
    int attempt_high;
    int outcome_mask;
    bit snoop_waited;
    bit overdue;
    bit isolated;
    int sends_at_accept;
    longint ready_by;
    int passed_by[int];

    function new();
      id = 0;
      epoch = 0;
      address = '0;
      line = '0;
      source = '0;
      data = '0;
      byte_enable = '0;
      first_beat_time = -1;
      accept_time = -1;
      tag_time = -1;
      state = WRITE_WAITING;
      tag = -1;
      sends = 0;
      first_send = -1;
      last_send = -1;
      ack_time = -1;
      cpl_time = -1;
      retry_time = -1;
      retries = 0;
      attempt_low = 0;
      attempt_high = 0;
      outcome_mask = 0;
      snoop_waited = 0;
      overdue = 0;
      isolated = 0;
      sends_at_accept = 0;
      ready_by = 0;
    endfunction

    function string name();
      return $sformatf("write %0d (line %h, tag %s)", id, line, tag < 0 ? "none" : hex_tag(tag));
    endfunction
  endclass

  // All writes of one line, oldest first
  class pwt_history;
    pwt_write writes[$];
  endclass

  // One backoff queue entry; its class stays open while the spill rule allows several
  class pwt_backoff_entry;
    pwt_write write;
    int epoch;
    longint retry_time;
    int class_mask;
    bit certain;
    longint due_low[CLASSES];
    longint due_high[CLASSES];

    function new();
      write = null;
      epoch = 0;
      retry_time = 0;
      class_mask = 0;
      certain = 0;
      for (int c = 0; c < CLASSES; c++) begin
        due_low[c] = 0;
        due_high[c] = 0;
      end
    endfunction
  endclass

  // One accepted snoop
  class pwt_snoop;
    int serial;
    int id;
    int epoch;
    logic [45:0] address;
    logic [39:0] line;
    int slice;
    longint accept_time;
    longint answer_time;
    bit hit;
    bit slice_busy;
    bit probe;
    pwt_write candidates[$];

    function new();
      serial = 0;
      id = 0;
      epoch = 0;
      address = '0;
      line = '0;
      slice = 0;
      accept_time = -1;
      answer_time = -1;
      hit = 0;
      slice_busy = 0;
      probe = 0;
    endfunction
  endclass

  // Configuration as seen by the core, with the time of each change
  class pwt_config_change;
    longint time_cycle;
    int backoff[CLASSES];
  endclass

  class pwt_model;
    longint now;
    int epoch;
    int errors;
    string first_error;
    bit strict;
    bit quiet;
    int print_limit;

    // Writes
    int write_count;
    pwt_write writes_by_id[int];
    pwt_write accepted[$];
    pwt_history histories[logic [39:0]];
    pwt_write tag_owner[TAGS];
    int unsent[4];
    pwt_write waiting_writes[$];
    pwt_write intake_writes[$];
    int set_tags_held[TAGS / WAYS];
    longint last_tag_time;

    // Intake pairing
    bit holding_first;
    logic [45:0] held_address;
    logic [255:0] held_data;
    logic [63:0] held_byte_enable;
    logic [7:0] held_source;
    longint held_time;
    longint beat_times[$];
    int beat_slices[$];

    // Transmit
    bit tx_expect_second;
    pwt_write tx_current;
    longint last_first_beat;
    longint beats_sent;
    longint credits_returned;
    int credit_limit;
    int max_unanswered_beats;

    // Completions
    pwt_write completions_due[$];

    // Snoops
    int snoop_serial;
    pwt_snoop snoops_pending[$];
    pwt_snoop snoop_log[$];
    longint answer_times[$];
    int max_snoops_held;
    longint hit_latency_min;
    int snoop_answers;
    int snoop_hits;
    int probe_latency_max;
    int probe_count;
    int probe_slices;

    // Scheduler
    pwt_backoff_entry backoff_entries[$];
    pwt_write in_backoff[$];
    int backoff_register[CLASSES];
    int tx_credits_register;
    pwt_config_change config_history[$];
    int reissue_classes_seen;
    int at_once_reissues;
    int stale_reissues;

    // Counters
    int count_err_answer;
    int count_err_offset;
    int count_err_beat;
    int count_lines;
    int count_retries;
    int count_snoops;

    // Host memory as the acknowledges leave it
    logic [511:0] expected_memory[logic [39:0]];

    function new();
      now = 0;
      epoch = 0;
      errors = 0;
      first_error = "";
      strict = 0;
      quiet = 0;
      print_limit = 20;
      write_count = 0;
      for (int t = 0; t < TAGS; t++)
        tag_owner[t] = null;
      for (int s = 0; s < 4; s++)
        unsent[s] = 0;
      holding_first = 0;
      held_address = '0;
      held_data = '0;
      held_byte_enable = '0;
      held_source = '0;
      held_time = 0;
      tx_expect_second = 0;
      tx_current = null;
      last_first_beat = -1000;
      beats_sent = 0;
      credits_returned = 0;
      credit_limit = 16;
      max_unanswered_beats = 0;
      snoop_serial = 0;
      max_snoops_held = 0;
      hit_latency_min = 1000000;
      snoop_answers = 0;
      snoop_hits = 0;
      probe_latency_max = 0;
      probe_count = 0;
      probe_slices = 0;
      backoff_register[0] = 64;
      backoff_register[1] = 256;
      backoff_register[2] = 1024;
      backoff_register[3] = 4096;
      tx_credits_register = 16;
      reissue_classes_seen = 0;
      at_once_reissues = 0;
      stale_reissues = 0;
      clear_counters();
      record_config();
    endfunction

    // Reporting
    function void error(string message);
      errors++;
      if (errors == 1)
        first_error = $sformatf("cycle %0d: %s", now, message);
      if (errors <= print_limit)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void clear_counters();
      count_err_answer = 0;
      count_err_offset = 0;
      count_err_beat = 0;
      count_lines = 0;
      count_retries = 0;
      count_snoops = 0;
    endfunction

    // Configuration history
    function void record_config();
      pwt_config_change change = new();
      change.time_cycle = now;
      for (int c = 0; c < CLASSES; c++)
        change.backoff[c] = backoff_register[c];
      config_history.push_back(change);
    endfunction

    function void register_written(logic [7:0] address, logic [15:0] value);
      if (address <= REG_BACKOFF3) begin
        backoff_register[address[1:0]] = int'(value);
        record_config();
      end
      if (address == REG_TX_CREDITS)
        tx_credits_register = int'(value[7:0]);
    endfunction

    function void ring_reset();
      for (int c = 0; c < CLASSES; c++)
        backoff_register[c] = 64 << (2 * c);
      tx_credits_register = 16;
      record_config();
    endfunction

    function logic [15:0] config_value(logic [7:0] address);
      if (address <= REG_BACKOFF3)
        return 16'(backoff_register[address[1:0]]);
      if (address == REG_TX_CREDITS)
        return 16'(tx_credits_register);
      return 16'h0;
    endfunction

    function logic [15:0] counter_value(logic [7:0] address);
      case (address)
        REG_ERR_ANSWER: return count_err_answer > 16'hFFFF ? 16'hFFFF : 16'(count_err_answer);
        REG_ERR_OFFSET: return count_err_offset > 16'hFFFF ? 16'hFFFF : 16'(count_err_offset);
        REG_ERR_BEAT: return count_err_beat > 16'hFFFF ? 16'hFFFF : 16'(count_err_beat);
        REG_LINES: return 16'(count_lines);
        REG_RETRIES: return 16'(count_retries);
        REG_SNOOPS: return 16'(count_snoops);
        default: return 16'h0;
      endcase
    endfunction

    // Smallest and largest backoff the core may use for a retry at this time
    function void backoff_bounds(longint at, int class_index, output longint low, output longint high);
      longint window_start = at - CONFIG_SETTLE;
      int effective = 0;
      low = 1 << 30;
      high = 0;
      foreach (config_history[i])
        if (config_history[i].time_cycle <= window_start)
          effective = i;
      for (int i = effective; i < config_history.size(); i++) begin
        if (config_history[i].time_cycle > at)
          break;
        if (config_history[i].backoff[class_index] < low)
          low = config_history[i].backoff[class_index];
        if (config_history[i].backoff[class_index] > high)
          high = config_history[i].backoff[class_index];
      end
    endfunction

    // Core reset: the block and the link drop everything
    function void core_reset();
      foreach (accepted[i])
        if (accepted[i].epoch == epoch && accepted[i].state != WRITE_DONE)
          accepted[i].state = WRITE_DROPPED;
      epoch++;
      for (int t = 0; t < TAGS; t++)
        tag_owner[t] = null;
      for (int s = 0; s < 4; s++)
        unsent[s] = 0;
      waiting_writes.delete();
      intake_writes.delete();
      foreach (set_tags_held[i])
        set_tags_held[i] = 0;
      last_tag_time = -2;
      holding_first = 0;
      tx_expect_second = 0;
      tx_current = null;
      beats_sent = 0;
      credits_returned = 0;
      credit_limit = tx_credits_register;
      completions_due.delete();
      snoops_pending.delete();
      in_backoff.delete();
      backoff_entries.delete();
      clear_counters();
    endfunction

    // Take the credit count at the end of a core reset, so that a TX_CREDITS
    // write made during the reset counts
    function void core_released();
      credit_limit = tx_credits_register;
    endfunction

    // Intake
    function void intake_beat(bit last, logic [45:0] address, logic [255:0] data, logic [63:0] byte_enable,
                              logic [7:0] source);
      beat_times.push_back(now);
      beat_slices.push_back(holding_first && last ? slice_of(held_address) : slice_of(address));
      if (beat_times.size() > 256) begin
        void'(beat_times.pop_front());
        void'(beat_slices.pop_front());
      end
      if (!last) begin
        if (holding_first)
          count_err_beat++;
        if (address[5:0] != 0)
          count_err_offset++;
        holding_first = 1;
        held_address = address;
        held_data = data;
        held_byte_enable = byte_enable;
        held_source = source;
        held_time = now;
        return;
      end
      if (!holding_first) begin
        count_err_beat++;
        return;
      end
      holding_first = 0;
      line_accepted(data);
    endfunction

    function void line_accepted(logic [255:0] upper);
      pwt_write w = new();
      pwt_history history;
      int free_ways = 0;
      bit older_open = 0;
      bit others_waiting = 0;
      w.id = int'(held_data[31:0]);
      w.epoch = epoch;
      w.address = held_address;
      w.line = line_of(held_address);
      w.source = held_source;
      w.data = {upper, held_data};
      w.byte_enable = held_byte_enable;
      w.first_beat_time = held_time;
      w.accept_time = now;
      if (writes_by_id.exists(w.id)) begin
        error($sformatf("bench: line number %0d offered twice", w.id));
        return;
      end
      count_lines++;
      write_count++;
      writes_by_id[w.id] = w;
      accepted.push_back(w);
      if (!histories.exists(w.line))
        histories[w.line] = new();
      history = histories[w.line];
      foreach (history.writes[i])
        if (history.writes[i].epoch == epoch && history.writes[i].state != WRITE_DONE)
          older_open = 1;
      history.writes.push_back(w);
      unsent[slice_of(w.address)]++;
      waiting_writes.push_back(w);
      intake_writes.push_back(w);

      // Note the conditions of the first-beat bound
      for (int way = 0; way < WAYS; way++)
        if (tag_owner[make_tag(slice_of(w.address), way, set_of(w.address))] == null)
          free_ways++;
      others_waiting = (unsent[0] + unsent[1] + unsent[2] + unsent[3]) > 1;
      w.isolated = strict && !older_open && !others_waiting && free_ways > 0 &&
                   (credit_limit + credits_returned - beats_sent) >= 4;

      // Join snoops that are still open within the acceptance window
      foreach (snoops_pending[i]) begin
        pwt_snoop s = snoops_pending[i];
        int window = snoop_slice_busy(s) ? SNOOP_CONTENDED_LOOKUP + 8 : SNOOP_ACCEPT_WINDOW;
        if (s.line == w.line && now - s.accept_time <= window)
          s.candidates.push_back(w);
      end
    endfunction

    // Credits
    function void credit_returned();
      credits_returned++;
    endfunction

    // Transmit beats
    function void tx_beat(logic [31:0] header, logic [255:0] data, logic [31:0] byte_enable);
      int tag = int'(header[8:0]);
      bit beat = header[9];
      bit reissue = header[10];
      pwt_write w;
      int id;

      // Count credits
      beats_sent++;
      if (beats_sent > credit_limit + credits_returned)
        error($sformatf("tx beat sent without a credit: %0d beats, %0d credits", beats_sent,
                        credit_limit + credits_returned));
      if (beats_sent - credits_returned > max_unanswered_beats)
        max_unanswered_beats = int'(beats_sent - credits_returned);
      if (header[11] !== 1'b0)
        error("tx_header order flag is not 0");

      // Second beat
      if (tx_expect_second) begin
        tx_expect_second = 0;
        w = tx_current;
        tx_current = null;
        if (beat !== 1'b1) begin
          error("tx beat 1 missing: beat 0 followed by another beat 0");
          return;
        end
        if (w == null)
          return;
        if (tag != w.tag)
          error($sformatf("%s: beat 1 carries tag %03h", w.name(), tag));
        if (reissue !== (w.sends > 1))
          error($sformatf("%s: beat 1 reissue bit %0b", w.name(), reissue));
        if (header[31:12] !== w.address[45:26])
          error($sformatf("%s: beat 1 address field %h, expected %h", w.name(), header[31:12], w.address[45:26]));
        if (data !== w.data[511:256])
          error($sformatf("%s: beat 1 data differs", w.name()));
        if (byte_enable !== w.byte_enable[63:32])
          error($sformatf("%s: beat 1 byte enables %h, expected %h", w.name(), byte_enable, w.byte_enable[63:32]));
        return;
      end

      // First beat
      tx_expect_second = 1;
      tx_current = null;
      if (beat !== 1'b0) begin
        error("tx beat 1 without a beat 0 before it");
        tx_expect_second = 0;
        return;
      end
      id = int'(data[31:0]);
      if (!writes_by_id.exists(id)) begin
        error($sformatf("tx line with unknown contents (word 0 %h, tag %03h)", data[31:0], tag));
        return;
      end
      w = writes_by_id[id];
      tx_current = w;
      if (w.epoch != epoch) begin
        error($sformatf("%s from before a core reset sent", w.name()));
        return;
      end
      fair_service(w);
      case (w.state)
        WRITE_WAITING: first_transmission(w, tag);
        WRITE_BACKOFF: begin
          reissue_transmission(w, tag);
          foreach (in_backoff[i])
            if (in_backoff[i] == w) begin
              in_backoff.delete(i);
              break;
            end
        end
        WRITE_FLIGHT: error($sformatf("%s sent again before any answer", w.name()));
        default: error($sformatf("%s sent after its acknowledge", w.name()));
      endcase
      if (reissue !== (w.sends > 0))
        error($sformatf("%s: reissue bit %0b on transmission %0d", w.name(), reissue, w.sends + 1));
      if (header[31:12] !== w.address[25:6])
        error($sformatf("%s: beat 0 address field %h, expected %h", w.name(), header[31:12], w.address[25:6]));
      if (data !== w.data[255:0])
        error($sformatf("%s: beat 0 data differs", w.name()));
      if (byte_enable !== w.byte_enable[31:0])
        error($sformatf("%s: beat 0 byte enables %h, expected %h", w.name(), byte_enable, w.byte_enable[31:0]));
      w.sends++;
      w.state = WRITE_FLIGHT;
      w.last_send = now;
      last_first_beat = now;
    endfunction

    function void tx_idle();
      if (tx_expect_second) begin
        error("tx beat 1 not in the cycle after beat 0");
        tx_expect_second = 0;
        tx_current = null;
      end
    endfunction

    // Ready writes of a slice are served in turn
    // The reissue and first-beat bounds hold on a quiet link and give no number
    // under contention. The bench asks only that no other write of the slice
    // goes out three times while a write that is surely ready waits, which
    // allows one line already staged and one turn of the round. A woken write
    // is surely ready after its quiet reissue window. A new write is ready only
    // once it holds its tag and no older write of its line is outstanding, and
    // surely so after its first-beat limit from then. A line that waits in the
    // intake for a free tag of its set, or behind such a line, is not ready.
    function void count_passing(pwt_write waiting, pwt_write sent, longint since);
      if (!waiting.passed_by.exists(sent.id))
        waiting.passed_by[sent.id] = 0;
      waiting.passed_by[sent.id]++;
      if (waiting.passed_by[sent.id] == 3)
        error($sformatf("%s sent three times while %s waited since cycle %0d", sent.name(), waiting.name(), since));
    endfunction

    function void fair_service(pwt_write sent);
      foreach (in_backoff[i]) begin
        pwt_write waiting = in_backoff[i];
        if (waiting == sent || waiting.epoch != epoch || waiting.state != WRITE_BACKOFF || now <= waiting.ready_by ||
            slice_of(waiting.address) != slice_of(sent.address))
          continue;
        count_passing(waiting, sent, waiting.ready_by);
      end
      foreach (waiting_writes[i]) begin
        pwt_write waiting = waiting_writes[i];
        pwt_history history;
        longint ready_from;
        bit blocked = 0;
        if (waiting == sent || waiting.epoch != epoch || slice_of(waiting.address) != slice_of(sent.address))
          continue;
        if (waiting.tag_time < 0)
          continue;
        history = histories[waiting.line];
        ready_from = waiting.tag_time;
        foreach (history.writes[j]) begin
          if (history.writes[j] == waiting)
            break;
          if (history.writes[j].epoch != epoch)
            continue;
          if (history.writes[j].ack_time < 0)
            blocked = 1;
          else if (history.writes[j].ack_time > ready_from)
            ready_from = history.writes[j].ack_time;
        end
        if (blocked || now <= ready_from + FIRST_BEAT_LIMIT)
          continue;
        count_passing(waiting, sent, ready_from + FIRST_BEAT_LIMIT);
      end
    endfunction

    function void first_transmission(pwt_write w, int tag);
      pwt_history history = histories[w.line];
      if ((tag >> 7) != slice_of(w.address) || (tag & 31) != set_of(w.address))
        error($sformatf("%s: tag %03h does not match slice %0d set %0d", w.name(), tag, slice_of(w.address),
                        set_of(w.address)));
      if (tag_owner[tag] != null)
        error($sformatf("%s: tag %s still held by %s", w.name(), hex_tag(tag), tag_owner[tag].name()));
      w.tag = tag;
      tag_owner[tag] = w;
      w.first_send = now;
      if (w.tag_time < 0)
        error($sformatf("%s sent before the intake could have given it a tag", w.name()));
      unsent[slice_of(w.address)]--;
      foreach (waiting_writes[i])
        if (waiting_writes[i] == w) begin
          waiting_writes.delete(i);
          break;
        end

      // Check order within the line
      foreach (history.writes[i]) begin
        if (history.writes[i] == w)
          break;
        if (history.writes[i].epoch != epoch)
          continue;
        if (history.writes[i].ack_time < 0)
          error($sformatf("%s sent while older %s is unacknowledged", w.name(), history.writes[i].name()));
      end

      // Check the block's own latency
      if (w.isolated && last_first_beat < w.accept_time && now - w.accept_time > FIRST_BEAT_LIMIT)
        error($sformatf("%s: first beat %0d cycles after the line was taken", w.name(), now - w.accept_time));
    endfunction

    // Snoops that may have promoted or held a write since its retry
    function bit promotion_possible(pwt_write w, longint since, output longint deadline);
      bit possible = 0;
      deadline = -1;
      foreach (snoop_log[i]) begin
        pwt_snoop s = snoop_log[i];
        bit listed = 0;
        longint lookup;
        if (s.epoch != w.epoch || s.line != w.line)
          continue;
        if (s.answer_time >= 0 && s.answer_time < since)
          continue;
        foreach (s.candidates[j])
          if (s.candidates[j] == w)
            listed = 1;
        if (!listed)
          continue;
        possible = 1;
        if (w.first_send >= 0 && w.first_send <= s.accept_time - SNOOP_SENT_BEFORE) begin
          lookup = s.accept_time + (snoop_slice_busy(s) ? SNOOP_CONTENDED_LOOKUP : SNOOP_LOOKUP);
          if (lookup < since)
            lookup = since;
          if (deadline < 0 || lookup + REISSUE_SLACK < deadline)
            deadline = lookup + REISSUE_SLACK;
        end
      end
      return possible;
    endfunction

    // Entries of earlier retries on the tag, whose generation may match this backoff
    function bit stale_wake_possible(pwt_write w);
      foreach (backoff_entries[i]) begin
        pwt_backoff_entry e = backoff_entries[i];
        if (e.epoch != epoch || e.write.tag != w.tag || (e.write == w && e.retry_time == w.retry_time))
          continue;
        for (int c = 0; c < CLASSES; c++)
          if (e.class_mask[c] && now >= e.due_low[c] && now <= e.due_high[c])
            return 1;
      end
      return 0;
    endfunction

    function void reissue_transmission(pwt_write w, int tag);
      longint delay = now - w.retry_time;
      longint low;
      longint high;
      longint deadline;
      bit fits = 0;
      int fitting = 0;
      pwt_backoff_entry entry = null;
      string windows = "";
      if (tag != w.tag)
        error($sformatf("%s reissued with tag %03h", w.name(), tag));
      foreach (backoff_entries[i])
        if (backoff_entries[i].write == w && backoff_entries[i].retry_time == w.retry_time)
          entry = backoff_entries[i];

      // Reissue windows of the classes that the spill rule allows
      for (int c = 0; c < CLASSES; c++) begin
        if (!w.outcome_mask[c])
          continue;
        backoff_bounds(w.retry_time, c, low, high);
        windows = {windows, $sformatf(" class%0d[%0d,%0d]", c, low, high + REISSUE_SLACK)};
        if (delay >= low && (delay <= high + REISSUE_SLACK || !strict)) begin
          fits = 1;
          fitting |= 1 << c;
        end
      end
      if (w.outcome_mask[AT_ONCE]) begin
        windows = {windows, $sformatf(" at-once[0,%0d]", REISSUE_SLACK)};
        if (delay <= REISSUE_SLACK || !strict) begin
          fits = 1;
          fitting |= 1 << AT_ONCE;
        end
      end

      // A queued entry from an earlier retry on this tag may end the backoff early
      if (!fits && stale_wake_possible(w)) begin
        fits = 1;
        stale_reissues++;
      end

      // A snoop may promote it earlier
      if (promotion_possible(w, w.retry_time, deadline)) begin
        if (strict && deadline >= 0 && now > deadline)
          error($sformatf("%s: reissued %0d cycles after its retry, not at once for a waiting snoop", w.name(),
                          delay));
        fits = 1;
      end
      if (!fits)
        error($sformatf("%s: reissued %0d cycles after its retry, allowed%s", w.name(), delay, windows));
      if (fitting == (1 << AT_ONCE))
        at_once_reissues++;
      for (int c = 0; c < CLASSES; c++)
        if (fitting == (1 << c))
          reissue_classes_seen |= 1 << c;
      if (entry != null && fitting != 0 && (fitting & 15) != 0 && $countones(fitting & 15) == 1 &&
          !fitting[AT_ONCE]) begin
        entry.class_mask = fitting & 15;
        entry.certain = 1;
      end
    endfunction

    // Host answers
    function void answer(int tag, bit retry);
      pwt_write w = tag_owner[tag];
      if (w == null || w.state != WRITE_FLIGHT || w.epoch != epoch) begin
        count_err_answer++;
        return;
      end
      if (!retry) begin
        logic [511:0] memory = '0;
        if (expected_memory.exists(w.line))
          memory = expected_memory[w.line];
        for (int b = 0; b < 64; b++)
          if (w.byte_enable[b])
            memory[b*8+:8] = w.data[b*8+:8];
        expected_memory[w.line] = memory;
        w.state = WRITE_DONE;
        w.ack_time = now;
        completions_due.push_back(w);
        return;
      end
      count_retries++;
      retried(w);
    endfunction

    function bit snoop_slice_busy(pwt_snoop s);
      if (s.slice_busy)
        return 1;
      foreach (beat_times[i])
        if (beat_times[i] > s.accept_time - 40 && beat_times[i] <= s.accept_time + SNOOP_LOOKUP &&
            beat_slices[i] == s.slice)
          return 1;
      foreach (snoop_log[i])
        if (snoop_log[i] != s && snoop_log[i].slice == s.slice && snoop_log[i].accept_time < s.accept_time &&
            snoop_log[i].accept_time >= s.accept_time - 16)
          return 1;
      return 0;
    endfunction

    function void retried(pwt_write w);
      bit waited = 0;
      bit maybe_waited = 0;
      int mask = 0;
      int open_classes = 0;
      int full_certain = 0;
      int full_possible = 0;
      pwt_backoff_entry entry;

      // A snoop that has surely found the write sends it again at once
      foreach (snoops_pending[i]) begin
        pwt_snoop s = snoops_pending[i];
        bit listed = 0;
        foreach (s.candidates[j])
          if (s.candidates[j] == w)
            listed = 1;
        if (!listed)
          continue;
        maybe_waited = 1;
        if (w.first_send <= s.accept_time - SNOOP_SENT_BEFORE &&
            now >= s.accept_time + (snoop_slice_busy(s) ? SNOOP_CONTENDED_LOOKUP : SNOOP_LOOKUP))
          waited = 1;
      end
      if (w.snoop_waited)
        waited = 1;
      w.state = WRITE_BACKOFF;
      w.overdue = 0;
      in_backoff.push_back(w);
      w.retry_time = now;
      w.retries++;
      w.passed_by.delete();
      w.ready_by = now + REISSUE_SLACK;
      if (waited) begin
        w.outcome_mask = 1 << AT_ONCE;
        w.snoop_waited = 1;
        if (w.attempt_high < 3)
          w.attempt_high++;
        return;
      end

      // Queue fullness now, as far as the pins can tell
      for (int c = 0; c < CLASSES; c++) begin
        int low_count = 0;
        int high_count = 0;
        foreach (backoff_entries[i]) begin
          pwt_backoff_entry e = backoff_entries[i];
          if (e.epoch != epoch || !e.class_mask[c])
            continue;
          if (e.due_high[c] + 4 * QUEUE_MARGIN >= now)
            high_count++;
          if (e.certain && e.due_low[c] >= now + QUEUE_MARGIN)
            low_count++;
        end
        if (low_count >= CLASS_DEPTH)
          full_certain |= 1 << c;
        if (high_count >= CLASS_DEPTH)
          full_possible |= 1 << c;
      end

      // Enumerate the spill outcomes over the queues whose fullness is unsure
      for (int attempt = w.attempt_low; attempt <= w.attempt_high; attempt++) begin
        int unsure = full_possible & ~full_certain;
        for (int combination = 0; combination < 16; combination++) begin
          int full;
          int chosen = AT_ONCE;
          if ((combination & ~unsure) != 0)
            continue;
          full = full_certain | combination;
          if (!full[attempt])
            chosen = attempt;
          else begin
            for (int c = attempt + 1; c < CLASSES && chosen == AT_ONCE; c++)
              if (!full[c])
                chosen = c;
            for (int c = attempt - 1; c >= 0 && chosen == AT_ONCE; c--)
              if (!full[c])
                chosen = c;
          end
          mask |= 1 << chosen;
        end
      end
      if (maybe_waited)
        mask |= 1 << AT_ONCE;
      w.outcome_mask = mask;
      if (w.attempt_low < 3)
        w.attempt_low++;
      if (w.attempt_high < 3)
        w.attempt_high++;

      // Latest cycle by which the write has been woken, on a quiet link
      for (int c = 0; c < CLASSES; c++)
        if (mask[c]) begin
          longint low;
          longint high;
          backoff_bounds(now, c, low, high);
          if (now + high + REISSUE_SLACK > w.ready_by)
            w.ready_by = now + high + REISSUE_SLACK;
        end

      // Enter the queue entry unless the write goes again at once for sure
      if ((mask & 15) == 0)
        return;
      entry = new();
      entry.write = w;
      entry.epoch = epoch;
      entry.retry_time = now;
      entry.class_mask = mask & 15;
      entry.certain = ($countones(mask) == 1);
      for (int c = 0; c < CLASSES; c++) begin
        longint low;
        longint high;
        backoff_bounds(now, c, low, high);
        entry.due_low[c] = now + low;
        entry.due_high[c] = now + high + REISSUE_SLACK;
      end
      backoff_entries.push_back(entry);
    endfunction

    // Completions
    function void completion(logic [7:0] source);
      pwt_write w;
      if (completions_due.size() == 0) begin
        error($sformatf("completion (source %02h) without an acknowledge", source));
        return;
      end
      w = completions_due.pop_front();
      if (source !== w.source)
        error($sformatf("%s: completion source %02h, expected %02h", w.name(), source, w.source));
      if (now - w.ack_time > COMPLETION_LIMIT || now <= w.ack_time)
        error($sformatf("%s: completion %0d cycles after its acknowledge", w.name(), now - w.ack_time));
      w.cpl_time = now;
      if (w.epoch == epoch && w.tag_time >= 0)
        set_tags_held[set_index(w.address)]--;
      if (w.tag >= 0 && tag_owner[w.tag] == w)
        tag_owner[w.tag] = null;
    endfunction

    // Snoops
    function void snoop_accepted(int id, logic [45:0] address, bit probe);
      pwt_snoop s = new();
      pwt_history history;
      count_snoops++;
      foreach (snoops_pending[i])
        if (snoops_pending[i].id == id)
          error($sformatf("bench: snoop id %02h reused while open", id));
      if (snoops_pending.size() >= SNOOP_ENTRIES)
        error($sformatf("snoop taken with %0d already held", snoops_pending.size()));
      s.serial = snoop_serial++;
      s.id = id;
      s.epoch = epoch;
      s.address = address;
      s.line = line_of(address);
      s.slice = slice_of(address);
      s.accept_time = now;
      s.probe = probe;
      s.slice_busy = unsent[s.slice] > 0;
      if (histories.exists(s.line)) begin
        history = histories[s.line];
        foreach (history.writes[i]) begin
          pwt_write w = history.writes[i];
          if (w.epoch != epoch || w.state == WRITE_DROPPED)
            continue;
          if (w.ack_time >= 0 && w.ack_time < now - SNOOP_FREE_WINDOW)
            continue;
          s.candidates.push_back(w);
        end
      end
      snoops_pending.push_back(s);
      snoop_log.push_back(s);
      if (snoop_log.size() > 512)
        void'(snoop_log.pop_front());
      if (snoops_pending.size() > max_snoops_held)
        max_snoops_held = snoops_pending.size();
    endfunction

    function bit must_find(pwt_snoop s, pwt_write w);
      int lookup = snoop_slice_busy(s) ? SNOOP_CONTENDED_LOOKUP : SNOOP_LOOKUP;
      if (w.first_send < 0 || w.first_send > s.accept_time - SNOOP_SENT_BEFORE)
        return 0;
      return w.ack_time < 0 || w.ack_time >= s.accept_time + lookup;
    endfunction

    // A hit whose found set is known: every candidate must be found and is acknowledged
    function bit snoop_determined(pwt_snoop s, output longint release_time);
      release_time = -1;
      if (s.candidates.size() == 0)
        return 0;
      foreach (s.candidates[i]) begin
        pwt_write w = s.candidates[i];
        if (!must_find(s, w) || w.ack_time < 0 || w.ack_time >= now)
          return 0;
        if (w.ack_time > release_time)
          release_time = w.ack_time;
      end
      return 1;
    endfunction

    function int snoop_answered(int id, bit hit);
      pwt_snoop s = null;
      int index = -1;
      int latency;
      bit acknowledged_candidate = 0;
      longint release_time;
      foreach (snoops_pending[i])
        if (snoops_pending[i].id == id && index < 0)
          index = i;
      if (index < 0) begin
        error($sformatf("snoop answer for id %02h, which is not open", id));
        return -1;
      end
      s = snoops_pending[index];
      snoops_pending.delete(index);
      s.answer_time = now;
      s.hit = hit;
      latency = int'(now - s.accept_time);
      snoop_answers++;
      if (hit)
        snoop_hits++;
      if (s.probe) begin
        if (hit)
          error($sformatf("probe snoop %02h answered hit", id));
        if (latency > probe_latency_max)
          probe_latency_max = latency;
        probe_count++;
        probe_slices |= 1 << s.slice;
      end

      // Outcome against each write of the line
      foreach (s.candidates[i]) begin
        pwt_write w = s.candidates[i];
        if (w.ack_time >= 0 && w.ack_time < now)
          acknowledged_candidate = 1;
        if (must_find(s, w)) begin
          if (!hit)
            error($sformatf("snoop %02h (line %h) answered miss, but must find %s sent in cycle %0d", id, s.line,
                            w.name(), w.first_send));
          else if (w.ack_time < 0 || w.ack_time >= now)
            error($sformatf("snoop %02h answered hit before the acknowledge of %s", id, w.name()));
        end
      end
      if (hit && !acknowledged_candidate)
        error($sformatf("snoop %02h (line %h) answered hit, but no write of its line was acknowledged", id, s.line));

      // Uncontended miss latency
      if (!hit && !snoop_slice_busy(s)) begin
        bit port_busy = 0;
        foreach (answer_times[i])
          if (answer_times[i] > s.accept_time && answer_times[i] < now)
            port_busy = 1;
        if (!port_busy && latency > SNOOP_MISS_LIMIT)
          error($sformatf("uncontended snoop miss %02h answered after %0d cycles", id, latency));
      end

      // Oldest first among the answers that are due
      if (snoop_determined(s, release_time) && hit && now - release_time < hit_latency_min)
        hit_latency_min = now - release_time;
      foreach (snoops_pending[i]) begin
        pwt_snoop older = snoops_pending[i];
        longint older_release;
        if (older.serial > s.serial)
          continue;
        if (hit_latency_min < 1000000 && snoop_determined(older, older_release) && !snoop_slice_busy(older) &&
            older_release + hit_latency_min <= now && older.accept_time + SNOOP_MISS_LIMIT <= now)
          error($sformatf("snoop %02h answered while older snoop %02h was due since cycle %0d", id, older.id,
                          older_release + hit_latency_min));
        if (!hit && s.candidates.size() == 0 && older.candidates.size() == 0 && older.slice == s.slice)
          error($sformatf("miss %02h answered before older miss %02h of the same slice", id, older.id));
      end
      answer_times.push_back(now);
      if (answer_times.size() > 64)
        void'(answer_times.pop_front());
      return latency;
    endfunction

    // Index of a line's set in the allocator's busy map
    function int set_index(logic [45:0] address);
      return slice_of(address) * (TAGS / WAYS / 4) + set_of(address);
    endfunction

    // Give the intake's head line its tag as the allocator does
    // The allocator takes one line every two cycles, in order, and holds a line
    // whose set has no free tag together with every line behind it. A tag is
    // counted free from its completion, no later than the allocator sees it.
    function void allocate_intake();
      pwt_write head;
      if (intake_writes.size() == 0 || now < last_tag_time + 2)
        return;
      head = intake_writes[0];
      if (set_tags_held[set_index(head.address)] >= WAYS)
        return;
      set_tags_held[set_index(head.address)]++;
      head.tag_time = now;
      last_tag_time = now;
      void'(intake_writes.pop_front());
    endfunction

    // Checks on time
    function void tick();
      allocate_intake();

      // Completions overdue
      while (completions_due.size() > 0 && now - completions_due[0].ack_time > COMPLETION_LIMIT) begin
        pwt_write w = completions_due.pop_front();
        error($sformatf("%s: no completion within %0d cycles of its acknowledge", w.name(), COMPLETION_LIMIT));
      end

      // Snoops that no longer wait for anything
      foreach (snoops_pending[i]) begin
        pwt_snoop s = snoops_pending[i];
        longint latest = s.accept_time;
        bit open = 0;
        foreach (s.candidates[j]) begin
          if (s.candidates[j].ack_time < 0 && s.candidates[j].state != WRITE_DROPPED)
            open = 1;
          else if (s.candidates[j].ack_time > latest)
            latest = s.candidates[j].ack_time;
        end
        if (!open && now - latest == SNOOP_HANG_LIMIT)
          error($sformatf("snoop %02h (line %h) still unanswered %0d cycles after its last write was acknowledged",
                          s.id, s.line, SNOOP_HANG_LIMIT));
      end

      // Reissues overdue
      if (strict && (now & 15) == 0)
        foreach (in_backoff[i]) begin
          pwt_write w = in_backoff[i];
          longint limit = -1;
          longint low;
          longint high;
          longint deadline;
          if (w.epoch != epoch || w.state != WRITE_BACKOFF || w.overdue)
            continue;
          if (promotion_possible(w, w.retry_time, deadline))
            continue;
          for (int c = 0; c < CLASSES; c++)
            if (w.outcome_mask[c]) begin
              backoff_bounds(w.retry_time, c, low, high);
              if (w.retry_time + high + REISSUE_SLACK > limit)
                limit = w.retry_time + high + REISSUE_SLACK;
            end
          if (w.outcome_mask[AT_ONCE] && w.retry_time + REISSUE_SLACK > limit)
            limit = w.retry_time + REISSUE_SLACK;
          if (now > limit + 16) begin
            error($sformatf("%s: no reissue %0d cycles after its retry", w.name(), now - w.retry_time));
            w.overdue = 1;
          end
        end

      // Forget queue entries that have surely left
      while (backoff_entries.size() > 0) begin
        pwt_backoff_entry e = backoff_entries[0];
        longint last = 0;
        for (int c = 0; c < CLASSES; c++)
          if (e.class_mask[c] && e.due_high[c] > last)
            last = e.due_high[c];
        if (e.epoch == epoch && last + 8 * QUEUE_MARGIN >= now)
          break;
        void'(backoff_entries.pop_front());
      end
    endfunction

    // State at the end of a run
    function int open_writes();
      int count = 0;
      foreach (accepted[i])
        if (accepted[i].epoch == epoch && accepted[i].cpl_time < 0)
          count++;
      return count;
    endfunction

    function void final_check();
      int reported = 0;
      foreach (accepted[i]) begin
        pwt_write w = accepted[i];
        if (w.epoch != epoch || w.cpl_time >= 0)
          continue;
        if (reported < 5)
          error($sformatf("%s never completed (state %s, %0d transmissions)", w.name(), w.state.name(), w.sends));
        reported++;
      end
      foreach (snoops_pending[i])
        if (i < 5)
          error($sformatf("snoop %02h (line %h) never answered", snoops_pending[i].id, snoops_pending[i].line));
      if (tx_expect_second)
        error("run ended inside a tx line");
      check_lowest_ways();
    endfunction

    // Every write takes the lowest way of its set that was free when it was allocated
    function void check_lowest_ways();
      pwt_write by_set[int][$];
      int reported = 0;
      foreach (accepted[i])
        if (accepted[i].tag >= 0)
          by_set[(accepted[i].epoch << 9) | (accepted[i].tag & 9'h19F)].push_back(accepted[i]);
      foreach (by_set[key]) begin
        foreach (by_set[key][i]) begin
          pwt_write w = by_set[key][i];
          int way = way_of_tag(w.tag);
          for (int lower = 0; lower < way; lower++) begin
            bit busy = 0;
            for (int j = 0; j < i && !busy; j++) begin
              pwt_write older = by_set[key][j];
              if (way_of_tag(older.tag) == lower && (older.cpl_time < 0 || older.cpl_time >= w.first_beat_time))
                busy = 1;
            end
            if (!busy) begin
              if (reported < 5)
                error($sformatf("%s took way %0d although way %0d of its set was free", w.name(), way, lower));
              reported++;
            end
          end
        end
      end
    endfunction
  endclass

  // The model shared by the bench components
  pwt_model model;

endpackage
