`timescale 1ns / 1ps

module smoother_tb;

  localparam int MAX_SYMBOLS = 1024;
  localparam int NONE = 32'h7FFF_FFFF;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic                rst_n;
  logic                pe_valid;
  logic                pe_close;
  logic [4:0]          pe_index;
  logic [127:0]        pe_data;
  logic [1:0][1:0]     half_period;
  logic [1:0][4:0]     half_offset;
  logic [1:0][2:0]     half_smooth_shift;
  logic                beat_valid;
  logic                beat_init;
  logic                beat_parity;
  logic                beat_close;
  logic                beat_close_parity;
  logic [79:0]         beat_state;
  logic [63:0]         beat_estimate;
  logic                interp_busy;
  logic [5:0]          interp_fetch_next;
  logic [5:0]          interp_pilots;
  logic [4:0]          interp_read_index;
  logic                interp_read_ready;
  logic [127:0]        interp_read_data;
  logic                interp_start;
  logic                interp_abort;
  logic [1:0]          interp_period;
  logic [4:0]          interp_offset;
  logic                hest_write;
  logic [7:0]          hest_addr;
  logic [47:0]         hest0_data;
  logic [47:0]         hest1_data;
  logic                est_written;

  smoother dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pe_valid(pe_valid),
    .pe_close(pe_close),
    .pe_index(pe_index),
    .pe_data(pe_data),
    .half_period(half_period),
    .half_offset(half_offset),
    .half_smooth_shift(half_smooth_shift),
    .beat_valid(beat_valid),
    .beat_init(beat_init),
    .beat_parity(beat_parity),
    .beat_close(beat_close),
    .beat_close_parity(beat_close_parity),
    .beat_state(beat_state),
    .beat_estimate(beat_estimate),
    .interp_busy(interp_busy),
    .interp_fetch_next(interp_fetch_next),
    .interp_pilots(interp_pilots),
    .interp_read_index(interp_read_index),
    .interp_read_ready(interp_read_ready),
    .interp_read_data(interp_read_data),
    .interp_start(interp_start),
    .interp_abort(interp_abort),
    .interp_period(interp_period),
    .interp_offset(interp_offset)
  );

  interp u_interp (
    .clk(clk),
    .rst_n(rst_n),
    .start(interp_start),
    .abort(interp_abort),
    .period_code(interp_period),
    .offset(interp_offset),
    .busy(interp_busy),
    .fetch_next(interp_fetch_next),
    .pilots(interp_pilots),
    .read_index(interp_read_index),
    .read_ready(interp_read_ready),
    .read_data(interp_read_data),
    .hest_write(hest_write),
    .hest_addr(hest_addr),
    .hest0_data(hest0_data),
    .hest1_data(hest1_data),
    .est_written(est_written)
  );

  typedef logic signed [19:0] entry_t [8];

  // port events in cycle order
  typedef struct {
    int            cycle;
    bit            valid;
    bit            close;
    bit            configure;
    logic [4:0]    index;
    logic [127:0]  data;
    bit            half;
    logic [1:0]    code;
    logic [4:0]    offset;
    logic [2:0]    shift;
  } event_t;

  event_t schedule [$];

  // symbols as generated
  int         symbol_count;
  logic [1:0] symbol_code [MAX_SYMBOLS];
  int         symbol_offset [MAX_SYMBOLS];
  int         symbol_bins [MAX_SYMBOLS];
  int         symbol_close [MAX_SYMBOLS];

  // reference state, every estimate applied in arrival order
  entry_t     model_value [32];
  bit         model_valid [32];

  // the state at each close, and each estimate with the cycle of the one after it
  entry_t     closed_value [MAX_SYMBOLS][32];
  bit         closed_valid [MAX_SYMBOLS][32];
  entry_t     updated_value [MAX_SYMBOLS][32];
  bit         estimated [MAX_SYMBOLS][32];
  int         follower [MAX_SYMBOLS][32];

  string test;
  int    lead;
  int    cycle = 0;
  int    errors = 0;
  bit    checking = 1'b0;

  int    closes = 0;
  int    last_symbol = -1;
  int    last_index = 0;
  int    active = -1;
  int    start_cycle = 0;
  int    close_cycle = 0;
  int    previous_read = 0;
  int    reads = 0;
  bit    valid_history [int];
  entry_t seen_value [32];
  bit     seen_newer [32];

  int    estimates_checked = 0;
  int    reads_checked = 0;
  int    newer_reads = 0;
  int    bins_checked = 0;
  int    bins_changed = 0;
  int    interpolations = 0;

  function automatic int period_of(logic [1:0] code);
    return code == 2'd0 ? 8 : code == 2'd1 ? 16 : 32;
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // schedule building
  task automatic add_configure(input int at, input int symbol, input logic [2:0] shift);
    event_t item;
    item = '{default: '0};
    item.cycle = at;
    item.configure = 1'b1;
    item.half = 1'(symbol);
    item.code = symbol_code[symbol];
    item.offset = 5'(symbol_offset[symbol]);
    item.shift = shift;
    schedule.push_back(item);
  endtask

  task automatic add_estimate(input int at, input int index, input bit close);
    event_t item;
    item = '{default: '0};
    item.cycle = at;
    item.valid = 1'b1;
    item.close = close;
    item.index = 5'(index);
    for (int value = 0; value < 8; value++) begin
      item.data[16 * value +: 16] = 16'($urandom_range(32000) - 16000);
    end
    schedule.push_back(item);
  endtask

  task automatic add_close(input int at);
    event_t item;
    item = '{default: '0};
    item.cycle = at;
    item.close = 1'b1;
    schedule.push_back(item);
  endtask

  // The spine's estimator: a pair leaves 11 cycles after its bin b and takes 6 cycles of
  // service, a band closes 11 cycles after its bin 255 or after the next symbol's bin 0.
  int stream_start;
  int server_free;
  int last_event;

  task automatic estimator_symbol(input logic [1:0] code, input int offset, input int length,
                                  input int next_start, input logic [2:0] shift);
    int symbol;
    int period;
    int close_at;
    symbol = symbol_count++;
    period = period_of(code);
    symbol_code[symbol] = code;
    symbol_offset[symbol] = offset;
    symbol_bins[symbol] = length;
    add_configure(symbol < 2 ? stream_start - 8 : symbol_close[symbol - 2] + 4, symbol, shift);

    for (int pilot = 0; pilot < 256 / period; pilot++) begin
      int bin_b;
      int at;
      bin_b = offset + pilot * period + 1;
      if (bin_b < length) begin
        at = stream_start + bin_b + 11;
        at = at < server_free ? server_free : at;
        at = at <= last_event ? last_event + 1 : at;
        add_estimate(at, pilot, 1'b0);
        server_free = at + 6;
        last_event = at;
      end
    end

    close_at = (length == 256 ? stream_start + 255 : next_start) + 11;
    close_at = close_at <= last_event ? last_event + 1 : close_at;
    add_close(close_at);
    symbol_close[symbol] = close_at;
    last_event = close_at;
    stream_start = next_start;
  endtask

  // Any stream the port allows: estimates in pair order at least two cycles apart. An entry is
  // read in the estimate's own cycle and written 3 cycles later, so the stream keeps a symbol's
  // first estimate that long after the close when it is for the pilot of the last one.
  int last_pilot = -1;
  int last_valid = 0;

  task automatic stress_symbol(input logic [1:0] code, input int offset, input logic [2:0] shift);
    int symbol;
    int period;
    int at;
    bit first;
    symbol = symbol_count++;
    period = period_of(code);
    symbol_code[symbol] = code;
    symbol_offset[symbol] = offset;
    symbol_bins[symbol] = 0;
    add_configure(symbol < 2 ? stream_start - 8 : symbol_close[symbol - 2] + 4, symbol, shift);

    at = last_event + $urandom_range(6, 1);
    at = at < last_valid + 2 ? last_valid + 2 : at;
    first = 1'b1;
    for (int pilot = 0; pilot < 256 / period; pilot++) begin
      if ($urandom_range(3) != 0) begin
        if (first && pilot == last_pilot && at < last_event + 4) begin
          at = last_event + 4;
        end
        first = 1'b0;
        add_estimate(at, pilot, 1'b0);
        last_event = at;
        last_valid = at;
        last_pilot = pilot;
        at += $urandom_range(9) == 0 ? $urandom_range(40, 2) : $urandom_range(6, 2);
      end
    end

    at = last_event + (first ? 1 : $urandom_range(20));
    if (symbol > 0 && at < symbol_close[symbol - 1] + 8) begin
      at = symbol_close[symbol - 1] + 8;
    end
    add_close(at);
    symbol_close[symbol] = at;
    last_event = at;
  endtask

  // periodic symbols, then one short symbol and a smaller period at full rate
  task automatic period_change_stream();
    for (int symbol = 0; symbol < 3; symbol++) begin
      estimator_symbol(2'd1, 7, 256, stream_start + 1024, 3'd2);
    end
    estimator_symbol(2'd1, 7, 158, stream_start + 158 + 190, 3'd2);
    for (int symbol = 0; symbol < 4; symbol++) begin
      estimator_symbol(2'd0, 6, 256, stream_start + 1024, 3'd2);
    end
  endtask

  task automatic random_stream(input int symbols);
    repeat (symbols) begin
      logic [1:0] code;
      int offset;
      int length;
      code = 2'($urandom_range(2));
      offset = $urandom_range(period_of(code) - 2);
      length = $urandom_range(1) == 0 ? 256 : $urandom_range(255, 8);
      estimator_symbol(code, offset, length, stream_start + (length == 256 ? 1024 : length + $urandom_range(300)),
                       3'($urandom_range(3)));
    end
  endtask

  // A smaller period after a short symbol, with pilot 2 sent twice while the interpolator
  // has not read it. The port never carries such a stream.
  task automatic repeat_index_stream();
    estimator_symbol(2'd2, 0, 256, stream_start + 1024, 3'd1);
    estimator_symbol(2'd2, 0, 100, stream_start + 100, 3'd1);
    symbol_code[symbol_count] = 2'd0;
    symbol_offset[symbol_count] = 0;
    add_configure(symbol_close[symbol_count - 2] + 4, symbol_count, 3'd1);
    symbol_count++;
    for (int step = 0; step < 4; step++) begin
      add_estimate(last_event + 4, 2 + step % 2, 1'b0);
      last_event += 4;
    end
    add_close(last_event + 60);
  endtask

  // reference state update of one estimate
  task automatic model_update(input logic [4:0] index, input logic [127:0] data, input logic [2:0] shift);
    for (int value = 0; value < 8; value++) begin
      logic signed [19:0] target;
      logic signed [20:0] difference;
      target = {data[16 * value +: 16], 4'b0000};
      difference = 21'(target) - 21'(model_value[index][value]);
      model_value[index][value] = model_valid[index] ? 20'(21'(model_value[index][value]) + (difference >>> shift)) : target;
    end
    model_valid[index] = 1'b1;
  endtask

  function automatic logic [79:0] pack_half(entry_t entry, int high);
    logic [79:0] packed_half;
    for (int value = 0; value < 4; value++) begin
      packed_half[20 * value +: 20] = entry[4 * high + value];
    end
    return packed_half;
  endfunction

  // the interpolation of the specification from the entries read
  function automatic logic [95:0] interpolate(int bin, int period, int offset, entry_t entries [32]);
    logic [95:0] estimate;
    int pilots;
    int log_period;
    int segment;
    int distance;
    pilots = 256 / period;
    log_period = $clog2(period);
    segment = bin < offset ? 0 : (bin - offset) / period;
    segment = segment > pilots - 2 ? pilots - 2 : segment;
    distance = bin - (offset + segment * period);
    for (int value = 0; value < 8; value++) begin
      longint base;
      longint next;
      longint level;
      base = longint'(entries[segment][value] >>> 4);
      next = longint'(entries[segment + 1][value] >>> 4);
      level = (base + (((next - base) * distance) >>> log_period)) >>> 4;
      level = level > 2047 ? 2047 : level < -2048 ? -2048 : level;
      estimate[12 * value +: 12] = 12'(level);
    end
    return estimate;
  endfunction

  typedef struct {
    logic [79:0] state;
    logic [63:0] estimate;
    bit          init;
    bit          pair;
  } beat_t;

  beat_t expected_beats [$];

  always @(posedge clk) begin
    if (checking) begin
      // estimate writes of the running interpolation
      if (hest_write) begin
        logic [95:0] expected;
        logic [95:0] unchanged;
        entry_t closed [32];
        int period;
        period = period_of(symbol_code[active]);
        expected = interpolate(hest_addr, period, symbol_offset[active], seen_value);
        for (int pilot = 0; pilot < 32; pilot++) begin
          for (int value = 0; value < 8; value++) begin
            closed[pilot][value] = closed_valid[active][pilot] ? closed_value[active][pilot][value] : 20'sd0;
          end
        end
        unchanged = interpolate(hest_addr, period, symbol_offset[active], closed);
        if ({hest1_data, hest0_data} !== expected) begin
          error($sformatf("symbol %0d bin %0d: estimate %h, expected %h", active, hest_addr, {hest1_data, hest0_data}, expected));
        end
        bins_checked++;
        if (expected != unchanged) begin
          bins_changed++;
        end
      end

      // a start takes the latest closed symbol, 3 or 4 cycles after its close
      if (interp_start) begin
        active = closes - 1;
        interpolations++;
        start_cycle = cycle;
        reads = 0;
        if (cycle - close_cycle < 3 || cycle - close_cycle > 4) begin
          error($sformatf("symbol %0d started %0d cycles after its close", active, cycle - close_cycle));
        end
        for (int pilot = 0; pilot < 32; pilot++) begin
          seen_newer[pilot] = 1'b0;
        end
        if (interp_period !== symbol_code[active] || interp_offset !== 5'(symbol_offset[active])) begin
          error($sformatf("symbol %0d started with period code %0d offset %0d", active, interp_period, interp_offset));
        end
      end

      // An entry is read with the next symbol's estimate in it exactly when the estimate
      // after that one reached the smoother at least 2 cycles before the read, which is 3
      // cycles at the partition port.
      if (interp_busy && u_interp.read_request && interp_read_ready) begin
        int pilot;
        int next;
        int period;
        int nominal;
        bit newer;
        logic [127:0] expected;
        pilot = interp_read_index;
        next = active + 1;

        // entries in order, each one cycle late behind an estimate
        period = period_of(symbol_code[active]);
        case (pilot)
          0: nominal = start_cycle + 1;
          1: nominal = previous_read + 1;
          2: nominal = previous_read + 5 + symbol_offset[active] + period;
          default: nominal = previous_read + period;
        endcase
        if (pilot != reads || !(cycle == nominal || (cycle == nominal + 1 && valid_history.exists(nominal)))) begin
          error($sformatf("symbol %0d entry %0d read in cycle %0d, expected %0d", active, pilot, cycle, nominal));
        end
        previous_read = cycle;
        reads++;

        newer = estimated[next][pilot] && follower[next][pilot] != NONE && follower[next][pilot] + 2 <= cycle;
        for (int value = 0; value < 8; value++) begin
          if (newer) begin
            seen_value[pilot][value] = updated_value[next][pilot][value];
          end else if (closed_valid[active][pilot]) begin
            seen_value[pilot][value] = closed_value[active][pilot][value];
          end else begin
            seen_value[pilot][value] = 20'sd0;
          end
          expected[16 * value +: 16] = seen_value[pilot][value][19:4];
        end
        seen_newer[pilot] = newer;
        if (interp_read_data !== expected) begin
          error($sformatf("symbol %0d entry %0d read %h, expected %h (%s)", active, pilot, interp_read_data, expected,
                          newer ? "with the next estimate" : "as closed"));
        end
        reads_checked++;
        if (newer) begin
          newer_reads++;
          $display("cycle %0d: symbol %0d (P %0d, %0d bins) read entry %0d with symbol %0d's estimate (P %0d)",
                   cycle, active, period_of(symbol_code[active]), symbol_bins[active], pilot, next,
                   period_of(symbol_code[next]));
          if (test != "stress" && (symbol_bins[active] == 256 || period_of(symbol_code[next]) >= period_of(symbol_code[active]))) begin
            error("newer entry read without a smaller period after a short symbol");
          end
        end
      end

      // both beats read the state before the update
      if (beat_valid) begin
        beat_t beat;
        if (expected_beats.size() == 0) begin
          error("beat without an estimate");
        end else begin
          beat = expected_beats.pop_front();
          if (dut.beat_pair !== beat.pair || beat_init !== beat.init || beat_estimate !== beat.estimate
              || (!beat.init && beat_state !== beat.state)) begin
            error($sformatf("beat state %h init %b, expected %h init %b", beat_state, beat_init, beat.state, beat.init));
          end
          estimates_checked += int'(beat.pair);
        end
      end

      // estimates and closes
      if (pe_valid) begin
        int symbol;
        entry_t previous;
        symbol = closes;
        previous = model_value[pe_index];
        expected_beats.push_back('{pack_half(previous, 0), pe_data[63:0], !model_valid[pe_index], 1'b0});
        expected_beats.push_back('{pack_half(previous, 1), pe_data[127:64], !model_valid[pe_index], 1'b1});
        model_update(pe_index, pe_data, half_smooth_shift[closes % 2]);
        updated_value[symbol][pe_index] = model_value[pe_index];
        estimated[symbol][pe_index] = 1'b1;
        follower[symbol][pe_index] = NONE;
        if (last_symbol >= 0) begin
          follower[last_symbol][last_index] = cycle;
        end
        last_symbol = symbol;
        last_index = pe_index;
        valid_history[cycle] = 1'b1;
      end
      if (pe_close) begin
        close_cycle = cycle;
        closed_value[closes] = model_value;
        closed_valid[closes] = model_valid;
        closes++;
      end
    end
    cycle++;
  end

  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic idle_inputs();
    pe_valid = 1'b0;
    pe_close = 1'b0;
    pe_index = '0;
    pe_data = '0;
  endtask

  task automatic random_inputs();
    pe_valid = 1'($urandom);
    pe_close = 1'($urandom);
    pe_index = 5'($urandom);
    pe_data = {$urandom, $urandom, $urandom, $urandom};
    half_period = 4'($urandom);
    half_offset = 10'($urandom);
    half_smooth_shift = 6'($urandom);
  endtask

  initial begin
    test = "period_change";
    void'($value$plusargs("test=%s", test));
    lead = 0;
    void'($value$plusargs("lead=%d", lead));
    $display("test %s, %0d cycles before the first reset", test, lead);

    // arbitrary inputs before the first reset go unjudged
    rst_n = 1'b1;
    repeat (lead) begin
      random_inputs();
      step();
    end
    rst_n = 1'b0;
    idle_inputs();
    repeat (3) begin
      step();
    end
    rst_n = 1'b1;

    for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
      for (int pilot = 0; pilot < 32; pilot++) begin
        estimated[symbol][pilot] = 1'b0;
        follower[symbol][pilot] = NONE;
      end
    end
    for (int pilot = 0; pilot < 32; pilot++) begin
      model_valid[pilot] = 1'b0;
    end

    symbol_count = 0;
    stream_start = cycle + 20;
    server_free = 0;
    last_event = stream_start;
    case (test)
      "period_change": period_change_stream();
      "random": random_stream(400);
      "stress": begin
        repeat (400) begin
          logic [1:0] code;
          code = 2'($urandom_range(2));
          stress_symbol(code, $urandom_range(period_of(code) - 2), 3'($urandom_range(3)));
        end
      end
      "repeat_index": repeat_index_stream();
      default: $fatal(1, "unknown test %s", test);
    endcase
    schedule.sort() with (item.cycle);

    // play the schedule
    checking = 1'b1;
    while (schedule.size() != 0) begin
      idle_inputs();
      while (schedule.size() != 0 && schedule[0].cycle <= cycle) begin
        event_t item;
        item = schedule.pop_front();
        if (item.configure) begin
          half_period[item.half] = item.code;
          half_offset[item.half] = item.offset;
          half_smooth_shift[item.half] = item.shift;
        end else begin
          pe_valid |= item.valid;
          pe_close |= item.close;
          if (item.valid) begin
            pe_index = item.index;
            pe_data = item.data;
          end
        end
      end
      step();
    end
    idle_inputs();
    repeat (400) begin
      step();
    end

    $display("%0d estimates, %0d interpolations, %0d entry reads (%0d with the next symbol's estimate), %0d bins (%0d changed by it)",
             estimates_checked, interpolations, reads_checked, newer_reads, bins_checked, bins_changed);
    if (test == "period_change" && newer_reads == 0) begin
      error("no entry was read with the next symbol's estimate");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL smoother_tb, %0d errors", errors);
    end
    $display("PASS smoother_tb");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL smoother_tb, time limit");
  end

endmodule
