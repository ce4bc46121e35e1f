// ============================================================================
// brv_model_pkg.sv : reference model and verdict scoreboard
// ============================================================================

package brv_model_pkg;

  import brv_pkg::*;

  localparam int HELD_LIMIT = 2032;
  localparam int HOLD_REACH = 1984;
  localparam int TAKE_BAND  = 32;

  // ==========================================================================
  // Stream held in a region
  // ==========================================================================

  class brv_stream;
    int unsigned  sid;
    int unsigned  engine;
    bit           open;
    longint       open_cycle;
    longint       close_cycle;
    longint       taken_cycle;
    longint       write_order;
    longint       close_order;
    byte unsigned bytes[$];
    longint       beat_cycle[$];
    int           beat_end[$];

    function new(int unsigned sid, int unsigned engine, longint cycle);
      this.sid         = sid;
      this.engine      = engine;
      this.open        = 1'b1;
      this.open_cycle  = cycle;
      this.close_cycle = -1;
      this.taken_cycle = -1;
      this.write_order = 0;
      this.close_order = 0;
    endfunction

    function int written();
      return bytes.size();
    endfunction

    // W before a given edge
    function int written_before(longint cycle);
      for (int i = beat_cycle.size() - 1; i >= 0; i--) begin
        if (beat_cycle[i] < cycle) begin
          return beat_end[i];
        end
      end
      return 0;
    endfunction

    function int low_before(longint cycle);
      int w;
      w = written_before(cycle);
      return (w > HELD_LIMIT) ? w - HELD_LIMIT : 0;
    endfunction

    // edge at which W reached an offset
    function longint reach_cycle(int offset);
      if (offset <= 0) begin
        return open_cycle;
      end
      foreach (beat_end[i]) begin
        if (beat_end[i] >= offset) begin
          return beat_cycle[i];
        end
      end
      return -1;
    endfunction

    function bit closed_before(longint cycle);
      return !open && close_cycle < cycle;
    endfunction
  endclass

  // ==========================================================================
  // Accepted candidate waiting for its verdict
  // ==========================================================================

  class brv_pending;
    logic [63:0] record;
    longint      accept_cycle;
    brv_stream   stream;
    int          expect_status;
    int          expect_alt;
    int          tag;
    int          pos_linear;
    brv_stream   later[$];
    int          later_pos[$];

    function int length(int alternative);
      return int'(record_len(record, alternative));
    endfunction
  endclass

  // one allowed outcome of a candidate
  typedef struct {
    int status;
    int alternative;
    int compares;
  } brv_outcome_t;

  // one checked verdict, kept for the bench's figures
  typedef struct {
    int     sid;
    int     pos;
    int     status;
    int     alternative;
    int     compares;
    int     tag;
    longint accept_cycle;
    longint verdict_cycle;
  } brv_result_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class brv_model;
    brv_stream    regions[ENGINES][REGIONS];
    brv_stream    binding[256];
    brv_pending   expected[256][$];
    longint       order_counter;

    int unsigned  drop_count;
    bit           drop_flag;
    bit           parity_flag;

    // allowances that a test switches on
    bit           lenient_eviction;
    bit           lenient_table;
    int           trace_engine;
    int           parity_engine;
    int           parity_alternative;
    bit           parity_every_engine;
    longint       drain_cycle;

    // results and totals
    brv_result_t  results[$];
    longint       total_compares;
    longint       verdict_count;
    int           error_count;

    function new();
      parity_engine       = -1;
      parity_alternative  = -1;
      parity_every_engine = 1'b0;
      lenient_eviction    = 1'b0;
      lenient_table       = 1'b0;
      trace_engine        = -1;
      error_count         = 0;
      reset();
    endfunction

    function void error(string text);
      error_count++;
      $display("ERROR: model: %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset and BIST release of every region
    // ------------------------------------------------------------------------

    function void reset();
      for (int e = 0; e < ENGINES; e++) begin
        for (int r = 0; r < REGIONS; r++) begin
          regions[e][r] = null;
        end
      end
      for (int s = 0; s < 256; s++) begin
        binding[s] = null;
        expected[s].delete();
      end
      order_counter = 0;
      drain_cycle   = -1;
      drop_count    = 0;
      drop_flag     = 1'b0;
      parity_flag   = 1'b0;
    endfunction

    function void free_all(longint cycle);
      for (int e = 0; e < ENGINES; e++) begin
        for (int r = 0; r < REGIONS; r++) begin
          if (regions[e][r] != null) begin
            release_stream(regions[e][r], cycle);
            regions[e][r] = null;
          end
        end
      end
    endfunction

    function void release_stream(brv_stream stream, longint cycle);
      stream.taken_cycle = cycle;
      if (binding[stream.sid] == stream) begin
        rebind(stream.sid, null, cycle);
      end
    endfunction

    // A candidate that waits behind others for a queue entry or a slot can be
    // checked after later beats, so a test with such waits keeps every table
    // state that its pending candidates may see.
    function void rebind(int unsigned sid, brv_stream stream, longint cycle);
      int w;
      binding[sid] = stream;
      if (!lenient_table) begin
        return;
      end
      foreach (expected[sid][i]) begin
        if (expected[sid][i].accept_cycle < cycle) begin
          expected[sid][i].later.push_back(stream);
          w = (stream == null) ? 0 : stream.written_before(cycle + 1);
          expected[sid][i].later_pos.push_back(w + int'($signed(16'(record_pos(expected[sid][i].record) - 16'(w)))));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Accepted beat
    // ------------------------------------------------------------------------

    function void beat(logic [7:0] sid, logic [127:0] data, int count, bit first, bit last,
                       longint cycle);
      int unsigned engine;
      int          region;
      brv_stream   stream;

      engine = stream_hash(sid);
      region = -1;
      for (int r = 0; r < REGIONS; r++) begin
        if (regions[engine][r] != null && regions[engine][r].sid == sid) begin
          region = r;
        end
      end

      if (engine == trace_engine) begin
        $display("trace edge %0d: beat sid 0x%02h bytes %0d first %b last %b, region %0d", cycle, sid, count,
                 first, last, region);
      end

      if (first) begin
        if (region < 0) begin
          region = victim(engine);
        end
        if (engine == trace_engine && regions[engine][region] != null) begin
          $display("trace edge %0d: region %0d taken from sid 0x%02h (open %b)", cycle, region,
                   regions[engine][region].sid, regions[engine][region].open);
        end
        if (regions[engine][region] != null) begin
          release_stream(regions[engine][region], cycle);
        end
        stream = new(sid, engine, cycle);
        regions[engine][region] = stream;
        rebind(sid, stream, cycle);
      end else begin
        if (region < 0 || !regions[engine][region].open) begin
          if (drop_count < 16'hFFFF) begin
            drop_count++;
          end
          drop_flag = 1'b1;
          return;
        end
        stream = regions[engine][region];
      end

      for (int i = 0; i < count; i++) begin
        stream.bytes.push_back(data[8 * i +: 8]);
      end
      stream.beat_cycle.push_back(cycle);
      stream.beat_end.push_back(stream.written());
      order_counter++;
      stream.write_order = order_counter;

      if (last) begin
        stream.open        = 1'b0;
        stream.close_cycle = cycle;
        stream.close_order = order_counter;
      end
    endfunction

    // victim region
    function int victim(int unsigned engine);
      int     chosen;
      longint best;
      for (int r = 0; r < REGIONS; r++) begin
        if (regions[engine][r] == null) begin
          return r;
        end
      end
      chosen = -1;
      best   = 0;
      for (int r = 0; r < REGIONS; r++) begin
        if (!regions[engine][r].open && (chosen < 0 || regions[engine][r].close_order < best)) begin
          chosen = r;
          best   = regions[engine][r].close_order;
        end
      end
      if (chosen >= 0) begin
        return chosen;
      end
      for (int r = 0; r < REGIONS; r++) begin
        if (chosen < 0 || regions[engine][r].write_order < best) begin
          chosen = r;
          best   = regions[engine][r].write_order;
        end
      end
      return chosen;
    endfunction

    // ------------------------------------------------------------------------
    // Accepted candidate
    // ------------------------------------------------------------------------

    function void candidate(logic [63:0] record, longint cycle, int expect_status = -1,
                            int expect_alt = 0, int tag = 0);
      brv_pending  item;
      int unsigned sid;
      int          w;
      int          offset;

      sid                = record_sid(record);
      item               = new();
      item.record        = record;
      item.accept_cycle  = cycle;
      item.expect_status = expect_status;
      item.expect_alt    = expect_alt;
      item.tag           = tag;

      // The monitor passes a cycle's beats before its candidate, so the table
      // here already holds every beat accepted up to this edge.
      item.stream     = binding[sid];
      item.pos_linear = 0;
      if (item.stream != null) begin
        w               = item.stream.written_before(cycle + 1);
        offset          = int'($signed(16'(record_pos(record) - 16'(w))));
        item.pos_linear = w + offset;
      end

      if (stream_hash(record_sid(record)) == trace_engine) begin
        $display("trace edge %0d: candidate 0x%016h, held %b", cycle, record, item.stream != null);
      end
      expected[sid].push_back(item);
    endfunction

    // ------------------------------------------------------------------------
    // Outcomes of one binding
    // ------------------------------------------------------------------------

    function void add_outcome(ref brv_outcome_t list[$], input int status, input int alternative,
                              input int compares);
      brv_outcome_t outcome;
      outcome.status      = status;
      outcome.alternative = alternative;
      outcome.compares    = compares;
      list.push_back(outcome);
    endfunction

    // chunk compare count
    function int compare_chunks(brv_stream stream, int pos, int start, int length, output bit match);
      for (int i = 0; i < length; i++) begin
        if (stream.bytes[pos + i] != stream.bytes[start + i]) begin
          match = 1'b0;
          return i / 16 + 1;
        end
      end
      match = 1'b1;
      return (length + 15) / 16;
    endfunction

    // A BIST request resolves a slot that waits for bytes with EVICTED, and a
    // slot may wait whenever its bytes came after its acceptance.
    function bit drain_evicts(brv_pending item, longint ready, longint verdict_cycle);
      return drain_cycle >= 0 && drain_cycle < verdict_cycle && (ready < 0 || ready > item.accept_cycle);
    endfunction

    function void explore(brv_pending item, brv_stream stream, int pos, int alternative, bit failed,
                          int compares, longint verdict_cycle, ref brv_outcome_t list[$]);
      int     length;
      int     gap;
      int     start;
      int     finish;
      longint ready;
      longint reach;
      bit     past_end;
      bit     behind;
      bit     edge_band;
      int     accept_write;
      int     count;
      bit     match;

      if (alternative == 4) begin
        add_outcome(list, failed ? STATUS_WINDOW : STATUS_NOMATCH, 0, compares);
        return;
      end

      length = item.length(alternative);
      if (length == 0) begin
        explore(item, stream, pos, alternative + 1, failed, compares, verdict_cycle, list);
        return;
      end

      gap    = int'(record_gap(item.record));
      start  = pos - gap - length;
      finish = pos + length;

      // A capture that is not held when the slot is allocated fails at the
      // window check, before the payload is looked at, so the slot never waits
      // on it. Only a take in the band after acceptance can still evict it.
      behind = start < stream.low_before(item.accept_cycle + 1);
      if (behind) begin
        if (stream.taken_cycle >= 0 && stream.taken_cycle < verdict_cycle &&
            (lenient_eviction || stream.taken_cycle - item.accept_cycle < TAKE_BAND)) begin
          add_outcome(list, STATUS_EVICTED, 0, compares);
        end
        explore(item, stream, pos, alternative + 1, 1'b1, compares, verdict_cycle, list);
        return;
      end

      // payload bytes present, or missing for good
      ready    = -1;
      past_end = 1'b0;
      reach    = stream.reach_cycle(finish);
      if (reach >= 0 && reach < verdict_cycle) begin
        ready = (reach > item.accept_cycle) ? reach : item.accept_cycle;
      end else if (stream.closed_before(verdict_cycle)) begin
        past_end = 1'b1;
        ready    = (stream.close_cycle > item.accept_cycle) ? stream.close_cycle : item.accept_cycle;
      end

      // A capture held at allocation but more than HOLD_REACH bytes behind W
      // can be overwritten by the beats decided before its slot's hold acts,
      // unless the stream closed a band before the candidate.
      accept_write = stream.written_before(item.accept_cycle + 1);
      edge_band    = accept_write - start > HOLD_REACH &&
                     !(stream.closed_before(item.accept_cycle + 1) &&
                       stream.close_cycle + TAKE_BAND <= item.accept_cycle);

      // slot waiting for its payload
      if (ready < 0) begin
        if ((stream.taken_cycle >= 0 && stream.taken_cycle < verdict_cycle) ||
            drain_evicts(item, ready, verdict_cycle)) begin
          add_outcome(list, STATUS_EVICTED, 0, compares);
        end
        return;
      end

      // A slot with its bytes present that was accepted, or got its bytes,
      // less than a band before the take may still be reading.
      if (stream.taken_cycle >= 0 && stream.taken_cycle < verdict_cycle) begin
        if (lenient_eviction || stream.taken_cycle - item.accept_cycle < TAKE_BAND ||
            stream.taken_cycle - ready < TAKE_BAND) begin
          add_outcome(list, STATUS_EVICTED, 0, compares);
        end
      end

      if (drain_evicts(item, ready, verdict_cycle)) begin
        add_outcome(list, STATUS_EVICTED, 0, compares);
      end

      if (past_end) begin
        explore(item, stream, pos, alternative + 1, 1'b1, compares, verdict_cycle, list);
        return;
      end

      // Inside the band the alternative may fail, or compare against whatever
      // the region held by then.
      if (edge_band) begin
        explore(item, stream, pos, alternative + 1, 1'b1, compares, verdict_cycle, list);
        add_outcome(list, STATUS_MATCH, alternative, compares + (length + 15) / 16);
        explore(item, stream, pos, alternative + 1, failed, compares + (length + 15) / 16, verdict_cycle,
                list);
        return;
      end

      count = compare_chunks(stream, pos, start, length, match);
      if (match) begin
        add_outcome(list, STATUS_MATCH, alternative, compares + count);
      end else begin
        explore(item, stream, pos, alternative + 1, failed, compares + count, verdict_cycle, list);
      end
    endfunction

    function void outcomes(brv_pending item, longint verdict_cycle, ref brv_outcome_t list[$]);
      later_outcomes(item, item.stream, item.pos_linear, verdict_cycle, list);
    endfunction

    function void later_outcomes(brv_pending item, brv_stream stream, int pos, longint verdict_cycle,
                                 ref brv_outcome_t list[$]);
      bit present;
      if (stream == null) begin
        add_outcome(list, STATUS_NOTHELD, 0, 0);
        return;
      end
      explore(item, stream, pos, 0, 1'b0, 0, verdict_cycle, list);
      present = parity_alternative >= 0 && item.length(parity_alternative) != 0;
      if (present && (parity_every_engine || stream.engine == parity_engine)) begin
        add_outcome(list, STATUS_PARITY, 0, 0);
      end
    endfunction

    function string outcome_text(ref brv_outcome_t list[$]);
      string text;
      text = "";
      foreach (list[i]) begin
        text = {text, $sformatf(" %s/%0d", status_name(list[i].status), list[i].alternative)};
      end
      return text;
    endfunction

    static function string status_name(int status);
      case (status)
        STATUS_MATCH:   return "MATCH";
        STATUS_NOMATCH: return "NOMATCH";
        STATUS_WINDOW:  return "WINDOW";
        STATUS_NOTHELD: return "NOTHELD";
        STATUS_EVICTED: return "EVICTED";
        STATUS_PARITY:  return "PARITY";
        default:        return $sformatf("0x%0h", status);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Verdict taken at the east port
    // ------------------------------------------------------------------------

    function void verdict(logic [31:0] data, longint cycle);
      int unsigned  sid;
      int           status;
      int           alternative;
      int           chosen;
      brv_pending   item;
      brv_outcome_t list[$];
      brv_result_t  result;

      sid         = data[31:24];
      status      = data[7:4];
      alternative = data[3:2];

      if (data[1:0] != 2'b00) begin
        error($sformatf("edge %0d: verdict 0x%08h has reserved bits set", cycle, data));
      end
      if (status != STATUS_MATCH && alternative != 0) begin
        error($sformatf("edge %0d: verdict 0x%08h has alt %0d with status %s", cycle, data,
                        alternative, status_name(status)));
      end
      if (expected[sid].size() == 0) begin
        error($sformatf("edge %0d: verdict 0x%08h for stream 0x%02h with no candidate pending",
                        cycle, data, sid));
        return;
      end

      item = expected[sid].pop_front();
      if (stream_hash(8'(sid)) == trace_engine) begin
        $display("trace edge %0d: verdict 0x%08h for 0x%016h accepted at edge %0d", cycle, data, item.record,
                 item.accept_cycle);
      end
      if (data[23:8] != record_pos(item.record)) begin
        error($sformatf("edge %0d: stream 0x%02h verdict pos 0x%04h, expected 0x%04h next (record 0x%016h accepted at edge %0d)",
                        cycle, sid, data[23:8], record_pos(item.record), item.record, item.accept_cycle));
        return;
      end

      outcomes(item, cycle, list);
      if (lenient_table) begin
        foreach (item.later[i]) begin
          later_outcomes(item, item.later[i], item.later_pos[i], cycle, list);
        end
      end
      chosen = -1;
      foreach (list[i]) begin
        if (chosen < 0 && list[i].status == status &&
            (status != STATUS_MATCH || list[i].alternative == alternative)) begin
          chosen = i;
        end
      end

      if (chosen < 0) begin
        error($sformatf("edge %0d: record 0x%016h accepted at edge %0d gave %s/%0d, allowed:%s",
                        cycle, item.record, item.accept_cycle, status_name(status), alternative,
                        outcome_text(list)));
        return;
      end

      if (item.expect_status >= 0) begin
        if (status != item.expect_status || (status == STATUS_MATCH && alternative != item.expect_alt)) begin
          error($sformatf("edge %0d: record 0x%016h (case %0d) gave %s/%0d, the case expects %s/%0d",
                          cycle, item.record, item.tag, status_name(status), alternative,
                          status_name(item.expect_status), item.expect_alt));
        end
      end

      if (status == STATUS_PARITY) begin
        parity_flag = 1'b1;
      end

      result.sid           = sid;
      result.pos           = data[23:8];
      result.status        = status;
      result.alternative   = alternative;
      result.compares      = list[chosen].compares;
      result.tag           = item.tag;
      result.accept_cycle  = item.accept_cycle;
      result.verdict_cycle = cycle;
      results.push_back(result);
      total_compares += list[chosen].compares;
      verdict_count++;
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the stimulus
    // ------------------------------------------------------------------------

    function int pending();
      int total;
      total = 0;
      for (int s = 0; s < 256; s++) begin
        total += expected[s].size();
      end
      return total;
    endfunction

    function int stream_written(int unsigned sid);
      if (binding[sid] == null) begin
        return -1;
      end
      return binding[sid].written();
    endfunction

    function bit stream_open(int unsigned sid);
      return binding[sid] != null && binding[sid].open;
    endfunction
  endclass

endpackage
