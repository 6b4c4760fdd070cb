`timescale 1ns/100fs

import kladno_model::*;

interface kladno_pins;
  logic clk_core;
  logic clk_sample;
  logic [1:0] sample_i;
  logic [1:0] sample_q;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic [7:0] scan_in;
  logic scan_en;
  logic test_mode;

  // Half periods are kept in fs and the bench runs at a 100 fs precision, so that
  // clk_core runs at exactly 8.6806 ns and the core to sample ratio is exact.
  longint core_half_fs = 4340300;
  longint sample_half_fs = 26041800;
  bit shift_clocks = 1'b0;
  bit sample_clock_on = 1'b1;
  bit core_clock_on = 1'b1;
  longint cycle = 0;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(real'(core_half_fs) / 1.0e6);
      if (!shift_clocks && core_clock_on)
        clk_core = ~clk_core;
    end
  end

  initial begin
    clk_sample = 1'b0;
    forever begin
      #(real'(sample_half_fs) / 1.0e6);
      if (!shift_clocks && sample_clock_on)
        clk_sample = ~clk_sample;
    end
  end

  always @(posedge clk_core)
    cycle++;
endinterface

class kladno_bench;
  virtual kladno_pins vif;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_CONTROL = 8'h02;
  localparam bit [7:0] REG_THRESHOLD = 8'h03;
  localparam bit [7:0] REG_FOUND = 8'h04;
  localparam bit [7:0] REG_IRQ_MASK = 8'h05;
  localparam bit [7:0] REG_FLAGS = 8'h06;
  localparam bit [7:0] REG_CLK_BIAS = 8'h07;
  localparam bit [7:0] REG_CLK_DRIFT = 8'h08;
  localparam bit [7:0] REG_CLK_P11 = 8'h09;
  localparam bit [7:0] REG_CLK_P12 = 8'h0A;
  localparam bit [7:0] REG_CLK_P22 = 8'h0B;
  localparam bit [7:0] REG_CLK_BLOCK = 8'h0C;
  localparam bit [7:0] REG_CLK_NOISE = 8'h0D;
  localparam bit [7:0] REG_BIST_RESULT = 8'h0E;
  localparam bit [7:0] REG_ENERGY_INDEX = 8'h0F;
  localparam bit [7:0] REG_ENERGY_DATA = 8'h10;
  localparam bit [7:0] REG_TABLE = 8'h80;
  localparam bit [31:0] ID_VALUE = {16'h4B51, 8'(LANES), 8'h01};

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_RING_READY = 4;
  localparam int STATUS_UPDATE_BUSY = 5;

  localparam bit [31:0] CONTROL_ENABLE = 32'h0000_0001;
  localparam bit [31:0] CONTROL_SOFT_RESET = 32'h0000_0002;
  localparam bit [31:0] CONTROL_BIST = 32'h0000_0004;

  // event strobes on scan_out
  localparam int EV_PASS = 0;
  localparam int EV_LAST_WORD = 1;
  localparam int EV_ENERGY = 2;
  localparam int EV_CANDIDATE = 3;
  localparam int EV_PEAK = 4;
  localparam int EV_UPDATE = 5;
  localparam int EV_BIST = 6;
  localparam int EV_STEP = 7;

  // Noise repeats with the stream every block, so a noise cell over the threshold would confirm.
  // The search threshold is therefore about twice the 1e-6 level (36,700 for this noise).
  localparam longint SEARCH_THRESHOLD = 70000;

  localparam int PASS_CYCLES = 1200;
  localparam int STEP_CYCLES = PASS_CYCLES * SLOTS;
  localparam int ENERGY_LIMIT = 48;
  localparam int UPDATE_LIMIT = 1200;
  localparam real SPI_HALF = 50.0;

  // minimum reset lengths
  localparam real RESET_MIN_NS = 105.0;
  localparam real CS_HIGH_MIN_NS = 100.0;

  // register reset values
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0100;
  localparam bit [31:0] THRESHOLD_RESET = 32'h0000_0000;

  string test_name;
  int errors;
  int notes;
  real period_ns;

  task set_sample_ratio(real ratio);
    vif.sample_half_fs = 100 * longint'(real'(vif.core_half_fs) * ratio / 100.0);
  endtask

  // sample stream
  sample_pattern stream;
  longint stream_base;
  sample_pattern next_stream;
  longint next_base;
  longint switch_edge;
  longint sample_edges;
  random_source filler;
  lane_model lanes;
  walk_model walker;

  function void drive_sample(longint index);
    int position;
    if (switch_edge >= 0 && index >= switch_edge) begin
      stream = next_stream;
      stream_base = next_base;
      switch_edge = -1;
    end
    if (stream == null) begin
      vif.sample_i = 2'b00;
      vif.sample_q = 2'b00;
      return;
    end
    position = int'((index - stream_base) % SAMPLES);
    if (position < 0)
      position += SAMPLES;
    vif.sample_i = stream.code_i[position];
    vif.sample_q = stream.code_q[position];
  endfunction

  task drive_samples();
    forever begin
      @(posedge vif.clk_sample);
      if (!vif.shift_clocks) begin
        sample_edges++;
        #(real'(vif.sample_half_fs) / 2.0e6);
        drive_sample(sample_edges + 1);
      end
    end
  endtask

  // event strobes
  logic [7:0] strobe_seen;
  longint toggles [8];
  longint stamp [8];
  bit strobe_guard;
  bit pass_watch;
  bit pass_log_on;
  longint pass_edges [$];
  bit gap_free;
  longint pass_gaps;
  longint pass_last;
  longint pass_min;
  longint pass_max;
  longint pass_max_index;
  longint pass_intervals;
  longint last_word_stamp;
  bit last_word_open;
  longint energy_max;
  longint energy_intervals;
  longint peak_queue [$];
  longint update_max;
  longint update_intervals;
  int strobe_reports;

  // The walk latches the clock state and the reference block when a dwell starts, at the
  // pass start of slot 95 that ends the previous dwell. Each confirmed peak keeps the dwell
  // it was confirmed in, so that its confirm group is judged on that state.
  int dwell_steps_done;
  longint dwell_updates;
  int dwell_reference;
  bit dwell_cut;
  longint peak_dwell_updates [$];
  int peak_dwell_reference [$];

  task watch_strobes();
    forever begin
      logic [7:0] changed;
      @(negedge vif.clk_core);
      changed = scan_out_level ^ strobe_seen;
      strobe_seen = scan_out_level;
      if (!vif.test_mode && !vif.shift_clocks && vif.rst_n === 1'b1 && !strobe_guard) begin
        for (int k = 0; k < 8; k++)
          if (changed[k]) begin
            toggles[k]++;
            stamp[k] = vif.cycle;
          end

        if (changed[EV_PASS] && pass_log_on)
          pass_edges.push_back(sample_edges);
        if (changed[EV_PASS] && pass_watch) begin
          if (pass_last >= 0) begin
            longint interval;
            interval = vif.cycle - pass_last;
            if (pass_intervals == 0 || interval < pass_min)
              pass_min = interval;
            if (interval > pass_max) begin
              pass_max = interval;
              pass_max_index = pass_intervals + 1;
            end
            pass_intervals++;
            if (interval < PASS_CYCLES || (interval > PASS_CYCLES && gap_free))
              strobe_error($sformatf("pass start %0d cycles after the previous one, expected %0d", interval, PASS_CYCLES));
            if (interval > PASS_CYCLES)
              pass_gaps++;
          end
          pass_last = vif.cycle;
        end

        if (changed[EV_LAST_WORD]) begin
          last_word_stamp = vif.cycle;
          last_word_open = 1'b1;
        end
        if (changed[EV_ENERGY]) begin
          if (!last_word_open)
            strobe_error("energies-written strobe with no replayed pass before it");
          else begin
            longint interval;
            interval = vif.cycle - last_word_stamp;
            if (interval > energy_max)
              energy_max = interval;
            energy_intervals++;
            if (interval > ENERGY_LIMIT)
              strobe_error($sformatf("energies written %0d cycles after the last replay word", interval));
          end
          last_word_open = 1'b0;
        end

        if (changed[EV_PEAK]) begin
          peak_queue.push_back(vif.cycle);
          peak_dwell_updates.push_back(dwell_updates);
          peak_dwell_reference.push_back(dwell_reference);
        end
        if (changed[EV_STEP]) begin
          dwell_steps_done++;
          if (dwell_steps_done >= dwell_n || dwell_cut || toggles[EV_UPDATE] != dwell_updates)
            begin_dwell();
        end
        if (changed[EV_UPDATE]) begin
          if (peak_queue.size() == 0)
            strobe_error("clock update done with no confirmed peak before it");
          else begin
            longint interval;
            interval = vif.cycle - peak_queue.pop_front();
            if (interval > update_max)
              update_max = interval;
            update_intervals++;
            if (interval > UPDATE_LIMIT)
              strobe_error($sformatf("clock update done %0d cycles after its confirmed peak", interval));
          end
        end
      end
    end
  endtask

  // The reference is known to one block near a block end, and the later block is then
  // kept negative, so that a group check can try both.
  function void begin_dwell();
    int early;
    int late;
    dwell_steps_done = 0;
    dwell_cut = 1'b0;
    dwell_updates = toggles[EV_UPDATE];
    early = int'(newest_block_at(sample_edges - 8));
    late = int'(newest_block_at(sample_edges + 8));
    dwell_reference = (early == late) ? early : -late;
  endfunction

  function void strobe_error(string text);
    errors++;
    if (strobe_reports < 10)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, vif.cycle, text);
    strobe_reports++;
  endfunction

  task clear_strobe_state();
    pass_last = -1;
    last_word_open = 1'b0;
    peak_queue.delete();
    peak_dwell_updates.delete();
    peak_dwell_reference.delete();
  endtask

  // reporting
  function void fail(string text);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  function void note(string text);
    notes++;
    $display("NOTE %0t ns: %s", $realtime, text);
  endfunction

  function void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  task wait_cycles(longint count);
    repeat (count) @(posedge vif.clk_core);
  endtask

  task wait_event(int index, longint timeout, output bit seen);
    longint start;
    longint limit;
    start = toggles[index];
    limit = vif.cycle + timeout;
    while (toggles[index] == start && vif.cycle < limit)
      @(posedge vif.clk_core);
    seen = toggles[index] != start;
  endtask

  task wait_sample_edge(longint index);
    while (sample_edges < index)
      @(posedge vif.clk_sample);
  endtask

  // SPI master, mode 0
  real spi_gap;

  task spi_transfer(input bit [7:0] tx [$], ref bit [7:0] rx [$], input real release_ns, input int total_bits);
    int bits;
    bit [7:0] current;
    bits = (total_bits >= 0) ? total_bits : tx.size() * 8;
    rx.delete();
    current = '0;
    vif.spi_sck = 1'b0;
    vif.spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int n = 0; n < bits; n++) begin
      int bit_index;
      bit_index = 7 - n % 8;
      vif.spi_mosi = tx[n / 8][bit_index];
      #(SPI_HALF - 1.0);
      current[bit_index] = (miso_level === 1'b1);
      if (bit_index == 0 || n == bits - 1) begin
        rx.push_back(current);
        current = '0;
      end
      #(1.0);
      vif.spi_sck = 1'b1;
      if (n == bits - 1 && release_ns >= 0.0) begin
        if (release_ns < SPI_HALF) begin
          #(release_ns);
          vif.spi_cs_n = 1'b1;
          #(SPI_HALF - release_ns);
          vif.spi_sck = 1'b0;
        end else begin
          #(SPI_HALF);
          vif.spi_sck = 1'b0;
          #(release_ns - SPI_HALF);
          vif.spi_cs_n = 1'b1;
        end
      end else begin
        #(SPI_HALF);
        vif.spi_sck = 1'b0;
      end
    end
    if (!vif.spi_cs_n) begin
      #(SPI_HALF);
      vif.spi_cs_n = 1'b1;
    end
    vif.spi_mosi = 1'b0;
    #(spi_gap);
  endtask

  task spi_write(input bit [7:0] address, input bit [31:0] data, output bit [7:0] status,
                 input real release_ns = -1.0);
    bit [7:0] tx [$];
    bit [7:0] rx [$];
    tx = {8'h02, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    spi_transfer(tx, rx, release_ns, -1);
    status = rx[0];
    for (int n = 1; n < rx.size(); n++)
      if (rx[n] != 8'h00)
        fail($sformatf("write of 0x%02h: MISO byte %0d is 0x%02h, expected 0x00", address, n, rx[n]));
  endtask

  task spi_read(input bit [7:0] address, output bit [31:0] data, output bit [7:0] status);
    bit [7:0] tx [$];
    bit [7:0] rx [$];
    tx = {8'h03, address, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    spi_transfer(tx, rx, -1.0, -1);
    status = rx[0];
    data = {rx[3], rx[4], rx[5], rx[6]};
    if (rx[1] != 8'h00 || rx[2] != 8'h00)
      fail($sformatf("read of 0x%02h: MISO 0x%02h 0x%02h during address and dummy bytes, expected zeros",
                     address, rx[1], rx[2]));
  endtask

  task write_reg(bit [7:0] address, bit [31:0] data);
    bit [7:0] status;
    spi_write(address, data, status);
    if (status != 8'h80)
      fail($sformatf("write of 0x%02h: status 0x%02h, expected 0x80", address, status));
  endtask

  task read_reg(input bit [7:0] address, output bit [31:0] data);
    bit [7:0] status;
    spi_read(address, data, status);
    if (status != 8'h80)
      fail($sformatf("read of 0x%02h: status 0x%02h, expected 0x80", address, status));
  endtask

  task expect_reg(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, data, expected, mask));
  endtask

  task table_write(int word, bit [63:0] value);
    write_reg(REG_TABLE + 8'(2 * word), value[31:0]);
    write_reg(REG_TABLE + 8'(2 * word + 1), value[63:32]);
    if (word % 4 < 2)
      dwell_cut = 1'b1;
  endtask

  task table_read(input int word, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    read_reg(REG_TABLE + 8'(2 * word), low);
    read_reg(REG_TABLE + 8'(2 * word + 1), high);
    value = {high, low};
  endtask

  task read_energy(input int index, output longint value);
    bit [31:0] data;
    write_reg(REG_ENERGY_INDEX, 32'(index));
    read_reg(REG_ENERGY_DATA, data);
    value = longint'(data);
  endtask

  task read_status(output bit [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // resets
  longint release_edge;
  longint release_cycle;

  task pulse_reset(real low_ns);
    vif.rst_n = 1'b0;
    #(low_ns);
    vif.rst_n = 1'b1;
    release_edge = sample_edges;
    release_cycle = vif.cycle;
    clear_strobe_state();
  endtask

  // a frame is served only if spi_cs_n falls at least 100 ns after rst_n rises
  task wait_reset_settled();
    while (vif.cycle < release_cycle + 13)
      @(posedge vif.clk_core);
  endtask

  task power_up(real ratio);
    set_sample_ratio(ratio);
    vif.test_mode = 1'b0;
    vif.scan_en = 1'b0;
    vif.scan_in = '0;
    vif.spi_cs_n = 1'b1;
    vif.spi_sck = 1'b0;
    vif.spi_mosi = 1'b0;
    vif.rst_n = 1'b0;
    strobe_guard = 1'b1;
    #(real'(vif.sample_half_fs) * 8.0e-6 + 3.0 * RESET_MIN_NS);
    pulse_reset(RESET_MIN_NS);
    wait_reset_settled();
    strobe_seen = scan_out_level;
    strobe_guard = 1'b0;
  endtask

  // channel table
  channel_t loaded [CHANNELS];
  channel_t stored [CHANNELS];
  clock_regs_t clock_regs;
  longint clock_block;
  longint noise_bias;
  longint noise_drift;

  function bit [63:0] prediction_word(channel_t ch);
    bit [4:0] prn_field;
    prn_field = 5'(ch.prn - 1);
    return {ch.enable, 10'd0, prn_field, 16'(ch.block), 16'(ch.doppler), 16'(ch.code)};
  endfunction

  function bit [63:0] covariance_word(channel_t ch);
    return {4'd0, 20'(ch.c), 20'(ch.b), 20'(ch.a)};
  endfunction

  function channel_t stored_form(channel_t ch, clock_regs_t regs);
    channel_t result;
    result = ch;
    result.code = code_wrap(longint'(ch.code) - round256(signed32(regs.bias)));
    result.doppler = signed16(longint'(ch.doppler) - round256(signed32(regs.drift)));
    return result;
  endfunction

  task load_channel(int index, channel_t ch);
    loaded[index] = ch;
    stored[index] = stored_form(ch, clock_regs);
    table_write(4 * index + 1, covariance_word(ch));
    table_write(4 * index, prediction_word(ch));
  endtask

  task unload_all();
    channel_t empty;
    empty = blank_channel();
    empty.prn = 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      loaded[ch] = empty;
      stored[ch] = empty;
      table_write(4 * ch, prediction_word(empty));
    end
  endtask

  // clock registers after each update since the last write, from update count history_base on
  clock_regs_t clock_history [$];
  longint history_base;

  task write_clock(clock_regs_t regs, longint block, longint qb, longint qd);
    clock_regs = regs;
    clock_history = '{regs};
    history_base = toggles[EV_UPDATE];
    clock_block = block & 16'hffff;
    noise_bias = qb;
    noise_drift = qd;
    write_reg(REG_CLK_BIAS, 32'(regs.bias));
    write_reg(REG_CLK_DRIFT, 32'(regs.drift));
    write_reg(REG_CLK_P11, 32'(regs.p11));
    write_reg(REG_CLK_P12, 32'(regs.p12) & 32'h000f_ffff);
    write_reg(REG_CLK_P22, 32'(regs.p22));
    write_reg(REG_CLK_BLOCK, 32'(block) & 32'h0000_ffff);
    write_reg(REG_CLK_NOISE, {16'(qd), 16'(qb)});
  endtask

  task read_clock(output clock_regs_t regs, output longint block);
    bit [31:0] data;
    read_reg(REG_CLK_BIAS, data);
    regs.bias = signed32(longint'(data));
    read_reg(REG_CLK_DRIFT, data);
    regs.drift = signed32(longint'(data));
    read_reg(REG_CLK_P11, data);
    regs.p11 = longint'(data[19:0]);
    read_reg(REG_CLK_P12, data);
    regs.p12 = signed20(longint'(data[19:0]));
    read_reg(REG_CLK_P22, data);
    regs.p22 = longint'(data[19:0]);
    read_reg(REG_CLK_BLOCK, data);
    block = longint'(data[15:0]);
  endtask

  function bit [31:0] control_word(bit enable, int dwell, int lane_limit);
    return {11'd0, 5'(lane_limit), 3'd0, 5'(dwell), 7'd0, enable};
  endfunction

  int dwell_n;
  int lane_limit;
  int requested_dwell;

  task start_search();
    clear_strobe_state();
    pass_edges.delete();
    write_reg(REG_CONTROL, control_word(1'b1, dwell_n, lane_limit));
    begin_dwell();
    pass_last = -1;
    pass_watch = 1'b1;
  endtask

  task stop_search();
    pass_watch = 1'b0;
    write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit));
    wait_cycles(PASS_CYCLES + 200);
  endtask

  task wait_ring_ready(longint timeout, output bit ready);
    bit [31:0] status;
    longint limit;
    limit = vif.cycle + timeout;
    ready = 1'b0;
    while (!ready && vif.cycle < limit) begin
      read_status(status);
      ready = status[STATUS_RING_READY];
      if (!ready)
        wait_cycles(1500);
    end
    if (!ready)
      fail("ring never became ready");
  endtask

  // chip-frame alignment of the sample stream, and cycles from a start write to the first pass
  int alignment;
  bit aligned;
  longint start_latency;
  localparam int CAL_PRN = 31;
  localparam int WORD_START = 3;
  localparam int CAL_CODE = 5000;

  function longint newest_block_at(longint edges);
    return (edges - longint'(alignment)) / SAMPLES - 1;
  endfunction

  function void use_stream_block();
    int first;
    first = int'((longint'(alignment) - stream_base) % SAMPLES);
    if (first < 0)
      first += SAMPLES;
    lanes.load_block(stream, first);
  endfunction

  // Word 0 starts a few samples after reset release. A single cell in slot 0, lane 0 fixes the
  // sample exactly, because its energy matches the model at one alignment only.
  task calibrate();
    channel_t ch;
    bit seen;
    longint energy;
    int hits;
    longint start_cycle;
    clock_regs_t zero_clock;
    zero_clock = blank_clock();
    write_clock(zero_clock, 0, 0, 0);
    ch = blank_channel();
    ch.enable = 1'b1;
    ch.prn = CAL_PRN;
    ch.code = CAL_CODE;
    ch.doppler = 0;
    ch.block = 0;
    ch.a = 1;
    ch.b = 0;
    ch.c = 1;
    load_channel(0, ch);
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
    dwell_n = 1;
    lane_limit = 0;
    start_cycle = vif.cycle;
    start_search();
    wait_event(EV_PASS, 3 * PASS_CYCLES, seen);
    start_latency = stamp[EV_PASS] - start_cycle;
    wait_event(EV_ENERGY, 4 * PASS_CYCLES, seen);
    stop_search();
    if (!seen) begin
      fail("calibration pass never wrote its energies");
      aligned = 1'b0;
      return;
    end
    read_energy(0, energy);
    hits = 0;
    for (longint offset = release_edge - 8; offset <= release_edge + 96; offset++) begin
      int first;
      first = int'((offset - stream_base) % SAMPLES);
      if (first < 0)
        first += SAMPLES;
      lanes.load_block(stream, first);
      if (lanes.cell_energy(CAL_PRN, CAL_CODE, 0) == energy) begin
        if (hits == 0)
          alignment = int'(offset);
        hits++;
      end
    end
    aligned = hits > 0;
    if (hits == 0)
      fail($sformatf("calibration: energy %0d of the single cell matches no sample alignment within 96 samples of reset release",
                     energy));
    else if (hits > 1)
      note($sformatf("calibration: %0d alignments give energy %0d, first taken", hits, energy));
    else
      $display("calibration: word 0 starts %0d samples after reset release", alignment - release_edge);
    if (aligned)
      use_stream_block();
    ch.enable = 1'b0;
    load_channel(0, ch);
  endtask

  // The dwell reference R and the block at load are known to one block, so every code phase
  // they allow is tried.
  function void code_options(channel_t ch, clock_regs_t regs, int reference, int dt, int doppler,
                            ref int options[$]);
    options.delete();
    for (int r = reference - 1; r <= reference + 1; r++)
      for (int late = 0; late <= 1; late++) begin
        int code;
        bit known;
        code = code_wrap(longint'(centre_code(ch, regs, r)) + dt + prop(late, doppler));
        known = 1'b0;
        foreach (options[n])
          if (options[n] == code)
            known = 1'b1;
        if (!known)
          options.push_back(code);
      end
  endfunction

  function bit energy_matches(channel_t ch, clock_regs_t regs, int reference, cell_t entry,
                              longint value, output longint expected);
    int options [$];
    code_options(ch, regs, reference, entry.dt, entry.doppler, options);
    expected = -1;
    foreach (options[n]) begin
      longint energy;
      energy = lanes.cell_energy(ch.prn, options[n], entry.doppler);
      if (n == 0)
        expected = energy;
      if (energy == value) begin
        expected = energy;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function longint expected_reference();
    return newest_block_at(sample_edges);
  endfunction

  // satellites in chip-frame code units
  satellite_t satellites [$];

  function real chip_frame_code(real bench_code);
    real code;
    int first;
    first = int'((longint'(alignment) - stream_base) % SAMPLES);
    if (first < 0)
      first += SAMPLES;
    code = bench_code + real'(first) * 16368.0 / 19200.0;
    while (code >= 16368.0)
      code -= 16368.0;
    return code;
  endfunction

  // stream change at a block boundary
  task switch_stream(sample_pattern pattern, output bit done);
    longint boundary;
    bit [31:0] status;
    longint limit;
    boundary = longint'(alignment) + ((sample_edges - longint'(alignment)) / SAMPLES + 1) * SAMPLES;
    next_stream = pattern;
    next_base = boundary;
    switch_edge = boundary;
    wait_sample_edge(boundary + SAMPLES + 64);
    limit = vif.cycle + 4000;
    done = 1'b0;
    while (!done && vif.cycle < limit) begin
      read_status(status);
      done = longint'(status[31:16]) >= (boundary - longint'(alignment)) / SAMPLES;
    end
    if (!done)
      fail("newest block did not advance past the stream change");
    stream_base = boundary;
    lanes.load_block(stream, 0);
  endtask

  // search scenarios
  typedef struct {
    bit found;
    bit candidate_seen;
    int candidate_code;
    int candidate_doppler;
    longint candidate_energy;
    int candidate_block;
    int peak_code;
    int peak_doppler;
    longint peak_energy;
    int peak_block;
  } channel_result_t;

  channel_result_t results [CHANNELS];

  function channel_result_t blank_result();
    channel_result_t result;
    result.found = 1'b0;
    result.candidate_seen = 1'b0;
    result.candidate_code = 0;
    result.candidate_doppler = 0;
    result.candidate_energy = 0;
    result.candidate_block = 0;
    result.peak_code = 0;
    result.peak_doppler = 0;
    result.peak_energy = 0;
    result.peak_block = 0;
    return result;
  endfunction

  cell_t first_dwell [SLOTS][LANES];
  int first_reference;
  clock_regs_t first_regs;
  bit [15:0] expected_candidates;
  int expected_code [CHANNELS];
  int expected_slot [CHANNELS];
  int expected_doppler [CHANNELS];
  longint expected_energy [CHANNELS];
  longint threshold;
  bit [15:0] irq_mask;
  bit [15:0] found_seen;
  int updates_checked;
  longint found_cycle [CHANNELS];
  clock_regs_t found_regs [CHANNELS];
  int found_reference [CHANNELS];

  function longint steps_energy(longint single);
    longint total;
    total = 0;
    for (int n = 0; n < dwell_n; n++)
      total = saturate32(total + single);
    return total;
  endfunction

  // model of the first dwell, with the channels that a table write takes out of its final step
  task predict_first_dwell(int reference, bit [15:0] withdrawn = '0);
    cell_t walk [$];
    bit [15:0] degenerate;
    longint best [CHANNELS];
    first_reference = reference;
    first_regs = clock_regs;
    walker.build_walk(stored, clock_regs, '0, reference, walk, degenerate);
    void'(walker.map_dwell(walk, 0, lane_limit, '0, first_dwell));
    for (int ch = 0; ch < CHANNELS; ch++)
      if (withdrawn[ch])
        walker.withdraw(first_dwell, ch, 0);
    expected_candidates = '0;
    foreach (best[ch])
      best[ch] = -1;
    for (int s = 0; s < SLOTS; s++)
      for (int l = 0; l < LANES; l++) begin
        cell_t entry;
        longint energy;
        entry = first_dwell[s][l];
        if (!entry.valid)
          continue;
        energy = steps_energy(lanes.cell_energy(stored[entry.channel].prn, entry.code, entry.doppler));
        if (energy >= threshold && energy > best[entry.channel]) begin
          best[entry.channel] = energy;
          expected_candidates[entry.channel] = 1'b1;
          expected_code[entry.channel] = entry.code;
          expected_slot[entry.channel] = s;
          expected_doppler[entry.channel] = entry.doppler;
          expected_energy[entry.channel] = energy;
        end
      end
    $display("model: first dwell holds %0d walk cells, candidates expected on channels 0x%04h",
             walk.size() < SLOTS * lanes_in_use(lane_limit) ? walk.size() : SLOTS * lanes_in_use(lane_limit),
             expected_candidates);
  endtask

  // candidate record
  task check_candidate(int ch);
    bit [63:0] record;
    bit [31:0] block_word;
    int code;
    int doppler;
    longint energy;
    read_reg(REG_TABLE + 8'(2 * (4 * ch + 3)), block_word);
    if (block_word[16]) begin
      note($sformatf("channel %0d was found before its candidate could be read", ch));
      return;
    end
    table_read(4 * ch + 2, record);
    code = int'(record[15:0]);
    doppler = signed16(longint'(record[31:16]));
    energy = longint'(record[63:32]);
    results[ch].candidate_seen = 1'b1;
    results[ch].candidate_code = code;
    results[ch].candidate_doppler = doppler;
    results[ch].candidate_energy = energy;
    results[ch].candidate_block = int'(block_word[15:0]);
    check(energy >= threshold, $sformatf("channel %0d candidate energy %0d below the threshold %0d", ch, energy, threshold));
    check(energy == steps_energy(lanes.cell_energy(stored[ch].prn, code, doppler)),
          $sformatf("channel %0d candidate at code %0d Doppler %0d has energy %0d, model %0d",
                    ch, code, doppler, energy, steps_energy(lanes.cell_energy(stored[ch].prn, code, doppler))));
    if (expected_candidates[ch])
      check(code == expected_code[ch] && doppler == expected_doppler[ch] && energy == expected_energy[ch],
            $sformatf("channel %0d candidate (code %0d, Doppler %0d, energy %0d), model (code %0d, Doppler %0d, energy %0d)",
                      ch, code, doppler, energy, expected_code[ch], expected_doppler[ch], expected_energy[ch]));
  endtask

  // peak record and clock update
  task check_update();
    bit [31:0] found;
    bit [15:0] fresh;
    int ch;
    clock_regs_t prior;
    clock_regs_t after;
    longint prior_block;
    longint after_block;
    clock_state_t model_state;
    bit [63:0] record;
    bit [31:0] block_word;
    real tolerance;
    prior = clock_regs;
    prior_block = clock_block;
    read_reg(REG_FOUND, found);
    read_clock(after, after_block);
    fresh = found[15:0] & ~found_seen;
    if (fresh == 0) begin
      fail($sformatf("clock update done but FOUND 0x%04h shows no new channel", found[15:0]));
      return;
    end
    if ($countones(fresh) > 1) begin
      fail($sformatf("two channels found (0x%04h) before the registers of the first update could be read", fresh));
      found_seen |= fresh;
      clock_regs = after;
      clock_block = after_block;
      return;
    end
    ch = 0;
    while (!fresh[ch])
      ch++;
    found_seen |= fresh;
    found_cycle[ch] = vif.cycle;
    found_regs[ch] = prior;
    found_reference[ch] = int'(expected_reference());
    if (peak_dwell_updates.size() > 0) begin
      longint used;
      used = peak_dwell_updates.pop_front() - history_base;
      found_reference[ch] = peak_dwell_reference.pop_front();
      if (used >= 0 && used < clock_history.size())
        found_regs[ch] = clock_history[used];
      else
        fail($sformatf("channel %0d: clock state of its confirm dwell unknown (%0d updates in)", ch, used));
    end else
      fail($sformatf("channel %0d: no confirmed-peak strobe before its update", ch));
    check(irq_level === |(found[15:0] & irq_mask),
          $sformatf("irq %b with FOUND 0x%04h and IRQ_MASK 0x%04h", irq_level, found[15:0], irq_mask));

    table_read(4 * ch + 2, record);
    read_reg(REG_TABLE + 8'(2 * (4 * ch + 3)), block_word);
    results[ch].found = 1'b1;
    results[ch].peak_code = int'(record[15:0]);
    results[ch].peak_doppler = signed16(longint'(record[31:16]));
    results[ch].peak_energy = longint'(record[63:32]);
    results[ch].peak_block = int'(block_word[15:0]);
    check(block_word[16], $sformatf("channel %0d peak record lacks the found flag", ch));
    check(longint'(block_word[15:0]) == after_block,
          $sformatf("channel %0d peak block %0d but CLK_BLOCK %0d", ch, block_word[15:0], after_block));
    check_peak(ch);

    // model update from the prior registers
    model_state = kalman_update(clock_from_regs(prior, int'(prior_block)), real'(noise_bias), real'(noise_drift),
                                stored[ch], results[ch].peak_code, results[ch].peak_doppler, results[ch].peak_block);
    check(abs_real(real'(after.bias) / 256.0 - model_state.bias) <= 1.0,
          $sformatf("channel %0d update: bias %.3f code units, model %.3f", ch, real'(after.bias) / 256.0, model_state.bias));
    check(abs_real(real'(after.drift) / 256.0 - model_state.drift) <= 1.0,
          $sformatf("channel %0d update: drift %.3f Doppler units, model %.3f", ch, real'(after.drift) / 256.0, model_state.drift));
    tolerance = 0.01 * abs_real(model_state.p11) + 1.0;
    check(abs_real(real'(after.p11) - model_state.p11) <= tolerance,
          $sformatf("channel %0d update: P11 %0d, model %.2f", ch, after.p11, model_state.p11));
    tolerance = 0.01 * abs_real(model_state.p12) + 1.0;
    check(abs_real(real'(after.p12) - model_state.p12) <= tolerance,
          $sformatf("channel %0d update: P12 %0d, model %.2f", ch, after.p12, model_state.p12));
    tolerance = 0.01 * abs_real(model_state.p22) + 1.0;
    check(abs_real(real'(after.p22) - model_state.p22) <= tolerance,
          $sformatf("channel %0d update: P22 %0d, model %.2f", ch, after.p22, model_state.p22));
    $display("update %0d: channel %0d peak code %0d Doppler %0d block %0d; bias %.3f (model %.3f) drift %.3f (model %.3f) P %0d %0d %0d (model %.1f %.1f %.1f)",
             updates_checked, ch, results[ch].peak_code, results[ch].peak_doppler, results[ch].peak_block,
             real'(after.bias) / 256.0, model_state.bias, real'(after.drift) / 256.0, model_state.drift,
             after.p11, after.p12, after.p22, model_state.p11, model_state.p12, model_state.p22);
    updates_checked++;
    clock_regs = after;
    clock_block = after_block;
    clock_history.push_back(after);
  endtask

  function real abs_real(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Confirm group energies of a found channel, on the clock state and reference of the dwell
  // it was confirmed in. They hold only until the channel's slot runs again in the next step,
  // so a group is checked only when the search stopped soon enough.
  task check_group(int ch, longint stop_cycle, output int checked);
    cell_t group [$];
    longint value [GROUP_LANES];
    int references [$];
    string misses [$];
    checked = 0;
    if (!results[ch].found || !results[ch].candidate_seen) begin
      note($sformatf("channel %0d: confirm group not checked, no candidate was read", ch));
      return;
    end
    if (stop_cycle - found_cycle[ch] > (SLOTS - 8) * PASS_CYCLES) begin
      note($sformatf("channel %0d: confirm group not checked, its slot may have run again", ch));
      return;
    end
    for (int lane = 0; lane < GROUP_LANES; lane++)
      read_energy(ch * LANES + lane, value[lane]);
    if (found_reference[ch] >= 0)
      references = '{found_reference[ch]};
    else
      references = '{-found_reference[ch] - 1, -found_reference[ch]};

    // a lane left out of the last counted step holds 0, so a wrong membership shows in every lane
    foreach (references[r]) begin
      string text [$];
      string left_out [$];
      bit [GROUP_LANES-1:0] members;
      walker.build_confirm(stored[ch], found_regs[ch], references[r], ch,
                           results[ch].candidate_code, results[ch].candidate_doppler, group);
      members = '0;
      foreach (group[n]) begin
        int lane;
        longint model_value;
        lane = 3 * (group[n].j + 1) + group[n].i + 1;
        members[lane] = 1'b1;
        model_value = steps_energy(lanes.cell_energy(stored[ch].prn, group[n].code, group[n].doppler));
        if (value[lane] != model_value)
          text.push_back($sformatf("channel %0d confirm lane %0d (code %0d, Doppler %0d): energy %0d, model %0d",
                                   ch, lane, group[n].code, group[n].doppler, value[lane], model_value));
      end
      for (int lane = 0; lane < GROUP_LANES; lane++)
        if (!members[lane] && value[lane] != 0)
          left_out.push_back($sformatf("channel %0d confirm lane %0d, left out of the group, holds %0d after the counted steps, expected 0",
                                       ch, lane, value[lane]));
      if (text.size() == 0 && left_out.size() == 0) begin
        checked = group.size();
        return;
      end

      // the lanes in the group pick the reference, and its left-out lanes are then reported
      if (text.size() == 0 && checked == 0) begin
        checked = group.size();
        misses = left_out;
      end
      if (r == 0 && checked == 0) begin
        misses = text;
        foreach (left_out[n])
          misses.push_back(left_out[n]);
      end
    end
    foreach (misses[n])
      fail(misses[n]);
  endtask

  // peak record against the model
  task check_peak(int ch);
    longint energy;
    longint model_energy;
    energy = results[ch].peak_energy;
    model_energy = steps_energy(lanes.cell_energy(stored[ch].prn, results[ch].peak_code, results[ch].peak_doppler));
    check(energy == model_energy,
          $sformatf("channel %0d peak at code %0d Doppler %0d has energy %0d, model %0d",
                    ch, results[ch].peak_code, results[ch].peak_doppler, energy, model_energy));
    check(energy >= threshold, $sformatf("channel %0d peak energy %0d below the threshold", ch, energy));
    if (results[ch].candidate_seen) begin
      cell_t group [$];
      longint best;
      int best_code;
      int best_doppler;
      bit member;
      check(signed16(results[ch].peak_block - results[ch].candidate_block) > 0,
            $sformatf("channel %0d confirmed on block %0d, not newer than its candidate block %0d",
                      ch, results[ch].peak_block, results[ch].candidate_block));

      // the strongest cell of the group, the lowest lane of equal energies
      walker.build_confirm(stored[ch], found_regs[ch], found_reference[ch] >= 0 ? found_reference[ch] : -found_reference[ch],
                           ch, results[ch].candidate_code, results[ch].candidate_doppler, group);
      best = -1;
      best_code = 0;
      best_doppler = 0;
      member = 1'b0;
      foreach (group[n]) begin
        longint value;
        value = steps_energy(lanes.cell_energy(stored[ch].prn, group[n].code, group[n].doppler));
        if (group[n].code == results[ch].peak_code && group[n].doppler == results[ch].peak_doppler)
          member = 1'b1;
        if (value > best) begin
          best = value;
          best_code = group[n].code;
          best_doppler = group[n].doppler;
        end
      end
      check(member, $sformatf("channel %0d peak (code %0d, Doppler %0d) is not in the confirm group of its candidate (code %0d, Doppler %0d)",
                              ch, results[ch].peak_code, results[ch].peak_doppler, results[ch].candidate_code, results[ch].candidate_doppler));
      check(best_code == results[ch].peak_code && best_doppler == results[ch].peak_doppler,
            $sformatf("channel %0d peak (code %0d, Doppler %0d), model strongest of the group (code %0d, Doppler %0d, energy %0d)",
                      ch, results[ch].peak_code, results[ch].peak_doppler, best_code, best_doppler, best));
    end
  endtask

  // Block replayed by a pass, from the sample count at its start. A block ends a few sample
  // clocks after its last sample reaches the pin, so a pass that starts that close is doubtful.
  function int replayed_block(longint edges, output bit doubtful);
    longint newest;
    newest = (edges - 3 - longint'(alignment)) / SAMPLES - 1;
    doubtful = edges >= longint'(alignment) + SAMPLES * (newest + 2) - 2;
    return int'(newest);
  endfunction

  // candidate and peak blocks against the pass log: a confirm pass counts only on a newer block
  task check_blocks(int ch);
    bit doubtful;
    bit any_doubt;
    int last;
    int counted;
    int index;
    index = SLOTS * (dwell_n - 1) + expected_slot[ch];
    if (index >= pass_edges.size()) begin
      fail($sformatf("channel %0d: no pass logged for its candidate", ch));
      return;
    end
    last = replayed_block(pass_edges[index], doubtful);
    any_doubt = doubtful;
    if (results[ch].candidate_seen && !doubtful)
      check(results[ch].candidate_block == last,
            $sformatf("channel %0d candidate block %0d, its pass replayed block %0d", ch, results[ch].candidate_block, last));
    counted = 0;
    for (int step = dwell_n; counted < dwell_n; step++) begin
      int block;
      index = SLOTS * step + ch;
      if (index >= pass_edges.size())
        break;
      block = replayed_block(pass_edges[index], doubtful);
      any_doubt |= doubtful;
      if (((block - last) & 16'hffff) >= 1 && ((block - last) & 16'hffff) <= 32767) begin
        counted++;
        last = block;
      end
    end
    if (counted == dwell_n && !any_doubt)
      check(results[ch].peak_block == last,
            $sformatf("channel %0d peak block %0d, the pass log gives %0d", ch, results[ch].peak_block, last));
    else
      note($sformatf("channel %0d: blocks of its confirm passes not predicted", ch));
  endtask

  // repeated and skipped blocks seen by the same slot in consecutive steps
  function void count_block_steps(output int repeated, output int skipped);
    repeated = 0;
    skipped = 0;
    for (int index = SLOTS; index < pass_edges.size(); index++) begin
      bit doubtful_now;
      bit doubtful_before;
      int difference;
      difference = replayed_block(pass_edges[index], doubtful_now)
                   - replayed_block(pass_edges[index - SLOTS], doubtful_before);
      if (!doubtful_now && !doubtful_before) begin
        repeated += (difference == 0) ? 1 : 0;
        skipped += (difference >= 2) ? 1 : 0;
      end
    end
  endfunction

  // search until every satellite is found
  task search_until_found(bit [15:0] expected, longint timeout_steps);
    longint first_step;
    longint last_step;
    longint last_update;
    longint limit;
    bit [15:0] flags_seen;
    first_step = toggles[EV_STEP];
    last_step = toggles[EV_STEP];
    last_update = toggles[EV_UPDATE];
    limit = vif.cycle + timeout_steps * STEP_CYCLES;
    flags_seen = '0;
    while (vif.cycle < limit && (found_seen & expected) != expected) begin
      @(posedge vif.clk_core);
      if (toggles[EV_UPDATE] != last_update) begin
        if (toggles[EV_UPDATE] - last_update > 1)
          fail("two clock updates before the first could be read");
        last_update = toggles[EV_UPDATE];
        wait_cycles(8);
        check_update();
      end
      if (toggles[EV_STEP] != last_step) begin
        bit [31:0] flags;
        bit [15:0] confirming;
        last_step = toggles[EV_STEP];

        // candidates settle after the last pass
        wait_cycles(PASS_CYCLES + 80);
        read_reg(REG_FLAGS, flags);
        confirming = flags[31:16] & ~found_seen & ~flags_seen;
        if (last_step - first_step == dwell_n)
          check((flags[31:16] & ~found_seen) == expected_candidates,
                $sformatf("after the first dwell channels 0x%04h are confirming, model 0x%04h", flags[31:16], expected_candidates));
        for (int ch = 0; ch < CHANNELS; ch++)
          if (confirming[ch] && !results[ch].candidate_seen) begin
            check_candidate(ch);
            if (toggles[EV_UPDATE] != last_update) begin
              last_update = toggles[EV_UPDATE];
              wait_cycles(8);
              check_update();
            end
          end
        flags_seen |= confirming;
      end
    end
    if ((found_seen & expected) != expected)
      fail($sformatf("channels 0x%04h found, expected 0x%04h", found_seen, expected));
  endtask

  task final_found_checks(bit [15:0] expected, int satellites_expected);
    bit [31:0] found;
    bit [31:0] status;
    read_reg(REG_FOUND, found);
    check(found[15:0] == expected, $sformatf("FOUND 0x%04h, expected 0x%04h", found[15:0], expected));
    check(toggles[EV_PEAK] == satellites_expected,
          $sformatf("%0d confirmed-peak strobes, expected one per satellite (%0d)", toggles[EV_PEAK], satellites_expected));
    check(toggles[EV_UPDATE] == satellites_expected,
          $sformatf("%0d clock updates, expected one per satellite (%0d)", toggles[EV_UPDATE], satellites_expected));
    check(irq_level === |(found[15:0] & irq_mask), $sformatf("irq %b with FOUND 0x%04h and IRQ_MASK 0x%04h", irq_level, found[15:0], irq_mask));
    read_status(status);
    check(!status[STATUS_RUNNING] && !status[STATUS_UPDATE_BUSY], $sformatf("STATUS 0x%08h after the search stopped", status));
  endtask

  // irq mask and FOUND clearing
  task check_found_clear(int ch);
    bit [31:0] found;
    read_reg(REG_FOUND, found);
    write_reg(REG_IRQ_MASK, 32'h0000_ffff);
    wait_cycles(4);
    check(irq_level === (found[15:0] != 0), "irq does not follow FOUND with every channel unmasked");
    write_reg(REG_IRQ_MASK, 32'h0000_0000);
    wait_cycles(4);
    check(irq_level === 1'b0, "irq stays high with IRQ_MASK 0");
    write_reg(REG_FOUND, 32'(1) << ch);
    expect_reg(REG_FOUND, 32'h0000_ffff, found & ~(32'(1) << ch), $sformatf("FOUND after clearing channel %0d", ch));
    write_reg(REG_IRQ_MASK, 32'(1) << ch);
    wait_cycles(4);
    check(irq_level === 1'b0, "irq high for a cleared channel");
    irq_mask = '0;
    write_reg(REG_IRQ_MASK, 0);
  endtask

  // scenario settings
  task configure_common(longint thr, bit [15:0] mask);
    threshold = thr;
    irq_mask = mask;
    found_seen = '0;
    updates_checked = 0;
    foreach (results[ch])
      results[ch] = blank_result();
    write_reg(REG_THRESHOLD, 32'(thr));
    write_reg(REG_IRQ_MASK, 32'(mask));
  endtask

  function sample_pattern make_stream(longint unsigned seed);
    sample_pattern pattern;
    pattern = new();
    pattern.generate_stream(lanes, satellites, seed, 1.0, 1.0);
    return pattern;
  endfunction

  // model codes against the first-chip table
  task model_self_check();
    int mismatches;
    mismatches = lanes.build_codes();
    if (mismatches != 0)
      fail($sformatf("model Gold codes disagree with the first-chip table for %0d PRNs", mismatches));
  endtask

  // full load
  task run_workload();
    satellite_t sat;
    int sat_channels [3];
    int sat_prns [3];
    real sat_bench_code [3];
    int sat_doppler [3];
    int code_error [3];
    int doppler_error [3];
    int noise_prns [13];
    clock_regs_t regs;
    bit ready;
    bit [15:0] expected;
    longint reference;

    sat_channels = '{3, 9, 15};
    sat_prns = '{8, 21, 30};
    sat_bench_code = '{2101.0, 7777.3, 13020.6};
    sat_doppler = '{72, 99, 131};
    code_error = '{5, -9, 13};
    doppler_error = '{3, -2, 0};
    noise_prns = '{1, 2, 4, 5, 6, 9, 11, 13, 16, 18, 23, 26, 29};
    satellites.delete();
    for (int n = 0; n < 3; n++) begin
      sat.prn = sat_prns[n];
      sat.code = sat_bench_code[n];
      sat.doppler_hz = 31.25 * real'(sat_doppler[n]);
      sat.phase = 0.7 * real'(n + 1);
      sat.amplitude = 0.15;
      satellites.push_back(sat);
    end
    stream = make_stream(64'd101);

    power_up(6.0);
    unload_all();
    wait_ring_ready(3 * STEP_CYCLES / 2, ready);
    if (!ready)
      return;
    calibrate();
    if (!aligned)
      return;

    // clock state and channels
    reference = expected_reference();
    regs = blank_clock();
    regs.p11 = 1024;
    regs.p12 = 32;
    regs.p22 = 64;
    write_clock(regs, reference - 1, 2, 1);
    configure_common(SEARCH_THRESHOLD, 16'(1) << sat_channels[1]);
    expected = '0;
    begin
      int noise_index;
      noise_index = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_t entry;
        int sat_index;
        sat_index = -1;
        for (int n = 0; n < 3; n++)
          if (sat_channels[n] == ch)
            sat_index = n;
        entry = blank_channel();
        entry.enable = 1'b1;
        entry.block = int'(reference - 1);
        entry.a = 1024;
        entry.b = 0;
        entry.c = 256;
        if (sat_index >= 0) begin
          real truth;
          truth = chip_frame_code(sat_bench_code[sat_index]);
          entry.prn = sat_prns[sat_index];
          entry.code = code_wrap(longint'($floor(truth + 0.5)) - 24 - code_error[sat_index]);
          entry.doppler = sat_doppler[sat_index] - 6 - doppler_error[sat_index];
          expected[ch] = 1'b1;
        end else begin
          entry.prn = noise_prns[noise_index];
          entry.code = code_wrap(1000 * ch + 333);
          entry.doppler = 24 * ch - 180;
          noise_index++;
        end
        load_channel(ch, entry);
      end
    end
    dwell_n = 1;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));
    check(expected_candidates == expected,
          $sformatf("scenario: model candidates 0x%04h differ from the satellite channels 0x%04h", expected_candidates, expected));

    $display("FIGURE full_load_start_ns %0t", $realtime);
    gap_free = 1'b1;
    pass_log_on = 1'b1;
    start_search();
    search_until_found(expected, 5);
    $display("FIGURE full_load_end_ns %0t", $realtime);
    stop_search();
    final_found_checks(expected, 3);
    foreach (sat_channels[n])
      check_blocks(sat_channels[n]);
    check_found_clear(sat_channels[0]);

    $display("FIGURE pass_cycles %0d", pass_max);
    $display("FIGURE energy_cycles %0d", energy_max);
    $display("FIGURE update_cycles %0d", update_max);
    check(pass_intervals > 0 && pass_min == PASS_CYCLES && pass_max == PASS_CYCLES,
          $sformatf("pass interval from %0d to %0d cycles over %0d passes, expected %0d", pass_min, pass_max, pass_intervals, PASS_CYCLES));
    check(energy_intervals > 0 && energy_max <= ENERGY_LIMIT,
          $sformatf("energy latency %0d cycles over %0d passes, limit %0d", energy_max, energy_intervals, ENERGY_LIMIT));
    check(update_intervals == 3 && update_max <= UPDATE_LIMIT,
          $sformatf("update latency %0d cycles over %0d updates, limit %0d", update_max, update_intervals, UPDATE_LIMIT));
  endtask

  // partial load
  task run_partial();
    satellite_t sat;
    clock_regs_t regs;
    bit ready;
    longint reference;
    int sample_slots [3];
    int idle_slot [4];
    int idle_lane [4];
    longint idle_before [4];
    longint pass_base;
    real truth;

    satellites.delete();
    sat.prn = 20;
    sat.code = 4321.4;
    sat.doppler_hz = 31.25 * 90.0;
    sat.phase = 1.1;
    sat.amplitude = 0.15;
    satellites.push_back(sat);
    stream = make_stream(64'd202);

    power_up(1.5);
    unload_all();
    wait_ring_ready(STEP_CYCLES, ready);
    if (!ready)
      return;
    set_sample_ratio(6.0);
    calibrate();
    if (!aligned)
      return;

    reference = expected_reference();
    regs = blank_clock();
    regs.p11 = 256;
    regs.p22 = 16;
    write_clock(regs, reference - 1, 0, 0);
    configure_common(SEARCH_THRESHOLD, 16'h0010);
    truth = chip_frame_code(sat.code);
    for (int ch = 0; ch < 8; ch++) begin
      channel_t entry;
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = (ch == 4) ? 20 : 2 * ch + 1;
      entry.block = int'(reference - 1);
      entry.a = 768;
      entry.b = 0;
      entry.c = 48;
      entry.code = (ch == 4) ? code_wrap(longint'($floor(truth + 0.5)) - 11) : code_wrap(1500 * ch + 77);
      entry.doppler = (ch == 4) ? 88 : 40 * ch - 150;
      load_channel(ch, entry);
    end
    dwell_n = 1;
    lane_limit = LANES / 4;
    write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit));

    // lanes beyond the limit keep their contents, one or two in each idle quadrant
    idle_slot = '{2, 2, 50, 90};
    idle_lane = '{lane_limit, LANES - 1, 2 * lane_limit + 1, lane_limit + 1};
    for (int n = 0; n < 4; n++)
      read_energy(idle_slot[n] * LANES + idle_lane[n], idle_before[n]);

    predict_first_dwell(int'(expected_reference()));
    check(expected_candidates == 16'h0010, $sformatf("scenario: model candidates 0x%04h, expected channel 4", expected_candidates));
    $display("FIGURE partial_start_ns %0t", $realtime);
    pass_base = toggles[EV_PASS];
    gap_free = 1'b1;
    pass_log_on = 1'b1;
    start_search();

    // cells of three slots, read while the first dwell runs
    sample_slots = '{1, 30, 60};
    foreach (sample_slots[n]) begin
      int slot;
      longint limit;
      slot = sample_slots[n];
      limit = vif.cycle + (slot + 4) * PASS_CYCLES;
      while (toggles[EV_PASS] - pass_base < slot + 2 && vif.cycle < limit)
        @(posedge vif.clk_core);
      wait_cycles(100);
      for (int l = 0; l < LANES; l++) begin
        cell_t entry;
        longint value;
        longint model_value;
        entry = first_dwell[slot][l];
        if (l >= lane_limit) begin
          check(!entry.valid, $sformatf("model placed a cell in lane %0d beyond the lane limit", l));
          continue;
        end
        read_energy(slot * LANES + l, value);
        if (!entry.valid) begin
          fail($sformatf("model has no cell for slot %0d lane %0d", slot, l));
          continue;
        end
        if (!energy_matches(stored[entry.channel], first_regs, first_reference, entry, value, model_value))
          fail($sformatf("slot %0d lane %0d: energy %0d, model %0d for channel %0d cell (%0d, %0d)",
                         slot, l, value, model_value, entry.channel, entry.i, entry.j));
      end
    end

    search_until_found(16'h0010, 4);
    $display("FIGURE partial_end_ns %0t", $realtime);
    stop_search();
    final_found_checks(16'h0010, 1);
    check_blocks(4);
    for (int n = 0; n < 4; n++) begin
      longint value;
      read_energy(idle_slot[n] * LANES + idle_lane[n], value);
      check(value == idle_before[n], $sformatf("slot %0d lane %0d beyond the lane limit changed from %0d to %0d",
                                               idle_slot[n], idle_lane[n], idle_before[n], value));
    end
    check(pass_intervals > 0 && pass_min == PASS_CYCLES && pass_max == PASS_CYCLES,
          $sformatf("pass interval from %0d to %0d cycles, expected %0d", pass_min, pass_max, PASS_CYCLES));
  endtask

  // idle
  task run_idle();
    longint base [8];
    bit [31:0] status;
    bit [31:0] data;
    longint end_edge;
    bit ready_seen;
    satellites.delete();
    stream = make_stream(64'd303);
    power_up(6.0);
    foreach (base[k])
      base[k] = toggles[k];
    $display("FIGURE idle_start_ns %0t", $realtime);
    end_edge = release_edge + SAMPLES + 2400;
    ready_seen = 1'b0;
    while (sample_edges < end_edge) begin
      longint edges_start;
      longint edges_end;
      edges_start = sample_edges;
      vif.scan_in = 8'(filler.next());
      read_status(status);
      edges_end = sample_edges;
      check(!status[STATUS_RUNNING], "STATUS shows the search running while it is stopped");
      check(!status[STATUS_BIST_BUSY], "STATUS shows BIST busy");
      if (edges_end < release_edge + SAMPLES - 16)
        check(!status[STATUS_RING_READY], $sformatf("ring ready after %0d samples, before the first block is complete",
                                                    edges_end - release_edge));
      if (edges_start > release_edge + SAMPLES + 400) begin
        check(status[STATUS_RING_READY], $sformatf("ring not ready %0d samples after reset release", edges_start - release_edge));
        check(status[31:16] == 16'd0, $sformatf("newest block %0d, expected 0", status[31:16]));
      end
      ready_seen |= status[STATUS_RING_READY];
      wait_cycles(900);
    end
    $display("FIGURE idle_end_ns %0t", $realtime);
    check(ready_seen, "ring never became ready");
    for (int k = 0; k < 8; k++)
      check(toggles[k] == base[k], $sformatf("strobe %0d toggled %0d times while idle", k, toggles[k] - base[k]));
    check(irq_level === 1'b0, "irq high while idle");
    read_reg(REG_ID, data);
    check(data == ID_VALUE, $sformatf("ID 0x%08h", data));
  endtask

  // search state cleared and every channel disabled, with the word alignment kept
  task clear_search();
    write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_SOFT_RESET);
    clock_regs = blank_clock();
    unload_all();
  endtask

  task wait_passes(longint base, int count);
    longint limit;
    limit = vif.cycle + (count + 4) * PASS_CYCLES;
    while (toggles[EV_PASS] - base < count && vif.cycle < limit)
      @(posedge vif.clk_core);
  endtask

  // first-dwell cell summed over a number of steps, at every code phase the reference allows
  function bit sum_matches(cell_t searched, longint value, int steps, output longint single);
    return dwell_sum_matches(searched, first_regs, first_reference, value, steps, single);
  endfunction

  function bit dwell_sum_matches(cell_t searched, clock_regs_t regs, int reference, longint value, int steps,
                                 output longint single);
    int options [$];
    code_options(stored[searched.channel], regs, reference, searched.dt, searched.doppler, options);
    single = -1;
    foreach (options[n]) begin
      longint energy;
      energy = lanes.cell_energy(stored[searched.channel].prn, options[n], searched.doppler);
      if (n == 0)
        single = energy;
      if (value == steps * energy)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // channel 6 is disabled, so its covariance write must not take the one covariance the dwell
  // keeps, and walk channel 1 written ten passes later leaves the dwell alone
  task check_disabled_covariance();
    channel_t entry;
    longint pass_base;
    longint step_base;
    longint limit;
    int misses;
    int compared;

    if (!aligned) begin
      fail("covariance write to a disabled channel not checked, the word alignment is unknown");
      return;
    end
    clear_search();
    for (int ch = 0; ch < 5; ch++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = 10 + ch;
      entry.code = 3000 * ch + 500;
      entry.doppler = (ch == 4) ? 200 : 20 * ch + 10;
      entry.block = int'(expected_reference() - 1);
      entry.a = (ch == 4) ? 6400 : 64;
      entry.c = (ch == 4) ? 3600 : 16;
      load_channel(ch, entry);
    end
    entry = blank_channel();
    entry.prn = 16;
    entry.code = 8000;
    load_channel(6, entry);
    configure_common(32'hffff_ffff, '0);
    dwell_n = 2;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));

    start_search();
    pass_base = toggles[EV_PASS];
    step_base = toggles[EV_STEP];
    wait_passes(pass_base, 20);
    stored[6].a = 300;
    stored[6].c = 300;
    table_write(4 * 6 + 1, covariance_word(stored[6]));
    wait_passes(pass_base, 30);
    stored[1].a = 200;
    stored[1].c = 250;
    table_write(4 * 1 + 1, covariance_word(stored[1]));

    limit = vif.cycle + STEP_CYCLES;
    while (toggles[EV_STEP] == step_base && vif.cycle < limit)
      @(posedge vif.clk_core);
    wait_cycles(stamp[EV_STEP] + 2 * PASS_CYCLES + 100 - vif.cycle);
    misses = 0;
    compared = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      cell_t searched;
      longint value;
      longint single;
      int steps;
      searched = first_dwell[0][lane];
      if (!searched.valid)
        continue;
      read_energy(lane, value);
      compared++;
      steps = (searched.channel == 1) ? 1 : dwell_n;
      if (!sum_matches(searched, value, steps, single)) begin
        misses++;
        if (misses <= 3)
          fail($sformatf("covariance writes to disabled channel 6 and then walk channel 1 in the first step of a %0d ms dwell: slot 0 lane %0d (channel %0d) reads %0d after the second step, expected %0d, its cell summed over %0d step(s); only channel 1 may leave the dwell",
                         dwell_n, lane, searched.channel, value, steps * single, steps));
      end
    end
    check(misses == 0, $sformatf("%0d of %0d lanes of slot 0 did not go on with the dwell after the covariance writes to channels 6 and 1",
                                 misses, compared));
    stop_search();
    dwell_n = 1;
  endtask

  // Channel 14 is out of the walk at the dwell start, either disabled or enabled with D <= 0, so its
  // covariance written just after that start must not take the one covariance the dwell keeps,
  // although the walk has not yet read its words. Walk channel 1 written a pass later is then the
  // dwell's first kept covariance, and the other channels go on with the dwell. The dwell is the
  // second of the search, which continues the walk of the first.
  localparam int EARLY_OUT_CHANNEL = 14;
  localparam int EARLY_WALK_CHANNEL = 1;
  localparam int EARLY_LARGE_CHANNEL = 12;
  localparam int EARLY_OUT_RISE = 150;
  localparam int EARLY_WALK_RISE = 1150;
  localparam int EARLY_CELL = 20;

  task check_early_out_covariance(bit degenerate_out);
    channel_t entry;
    channel_t start_words [CHANNELS];
    cell_t walk [$];
    cell_t planned [SLOTS][LANES];
    cell_t searched [SLOTS][LANES];
    bit [15:0] degenerate;
    string out_state;
    bit [63:0] word;
    int position;
    int last_slot;
    int second_reference;
    int frame_lead;
    int misses;
    int compared;
    longint pass_base;
    longint step_base;
    longint dwell_start;
    longint limit;
    longint rise [2];
    string writes;

    out_state = degenerate_out ? "enabled with D <= 0" : "disabled";
    if (!aligned) begin
      fail($sformatf("covariance write early in a dwell to a channel %s not checked, the word alignment is unknown", out_state));
      return;
    end
    clear_search();
    for (int ch = 0; ch < 4; ch++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = 20 + ch;
      entry.code = 3100 * ch + 900;
      entry.doppler = 15 * ch + 30;
      entry.block = int'(expected_reference() - 1);
      entry.a = 64;
      entry.c = 16;
      load_channel(ch, entry);
    end
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = 26;
    entry.code = 14000;
    entry.doppler = 300;
    entry.block = int'(expected_reference() - 1);
    entry.a = 6000;
    entry.c = 6000;
    load_channel(EARLY_LARGE_CHANNEL, entry);
    entry = blank_channel();
    entry.prn = 27;
    entry.code = 5000;
    if (degenerate_out) begin
      entry.enable = 1'b1;
      entry.block = int'(expected_reference() - 1);
      entry.a = 100;
      entry.b = 200;
      entry.c = 100;
    end
    load_channel(EARLY_OUT_CHANNEL, entry);
    configure_common(32'hffff_ffff, '0);
    dwell_n = 2;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));
    start_words = stored;

    // both writes share the staged low half, a = 300 and b = 0
    entry = stored[EARLY_OUT_CHANNEL];
    entry.a = 300;
    entry.b = 0;
    entry.c = 300;
    word = covariance_word(entry);
    write_reg(REG_TABLE + 8'(2 * (4 * EARLY_OUT_CHANNEL + 1)), word[31:0]);

    // T0 is the pass start of slot 95 in the first dwell's second step
    start_search();
    pass_base = toggles[EV_PASS];
    step_base = toggles[EV_STEP];
    limit = vif.cycle + 3 * STEP_CYCLES;
    while (toggles[EV_PASS] - pass_base < 2 * SLOTS - 1 && vif.cycle < limit)
      @(posedge vif.clk_core);
    dwell_start = stamp[EV_PASS] + PASS_CYCLES;
    // the 48th SCK rise of a frame comes 4,750 ns after spi_cs_n falls
    frame_lead = int'(4750.0 / (real'(vif.core_half_fs) * 2.0e-6));

    for (int n = 0; n < 2; n++) begin
      int ch;
      ch = (n == 0) ? EARLY_OUT_CHANNEL : EARLY_WALK_CHANNEL;
      entry = stored[ch];
      entry.a = 300;
      entry.b = 0;
      entry.c = (n == 0) ? 300 : 250;
      word = covariance_word(entry);
      wait_cycles(dwell_start + ((n == 0) ? EARLY_OUT_RISE : EARLY_WALK_RISE) - frame_lead - vif.cycle);
      fork
        write_reg(REG_TABLE + 8'(2 * (4 * ch + 1) + 1), word[63:32]);
        begin
          repeat (48)
            @(posedge vif.spi_sck);
          rise[n] = vif.cycle;
        end
      join
      stored[ch] = entry;
    end
    check(toggles[EV_STEP] - step_base == 2 && stamp[EV_STEP] >= dwell_start - 4 && stamp[EV_STEP] <= dwell_start + 4,
          $sformatf("scenario: the second dwell started at cycle %0d, expected %0d", stamp[EV_STEP], dwell_start));
    dwell_start = stamp[EV_STEP];
    second_reference = (dwell_reference < 0) ? -dwell_reference : dwell_reference;
    writes = $sformatf("covariance writes to channel %0d (%s) at T0 + %0d and walk channel %0d at T0 + %0d, T0 a dwell start",
                       EARLY_OUT_CHANNEL, out_state, rise[0] - dwell_start, EARLY_WALK_CHANNEL, rise[1] - dwell_start);
    check(rise[0] - dwell_start >= 20 && rise[0] - dwell_start <= 320 &&
          rise[1] - dwell_start >= 900 && rise[1] - dwell_start <= 1400,
          $sformatf("scenario: %s, expected T0 + 20 to 320 and T0 + 900 to 1,400", writes));

    // both steps of the second dwell, stopped before the third dwell writes its first slots
    limit = vif.cycle + 2 * STEP_CYCLES;
    while (toggles[EV_PASS] - pass_base < 3 * SLOTS + 20 && vif.cycle < limit)
      @(posedge vif.clk_core);
    stop_search();

    // the second dwell goes on from where the first left the walk, with channel 1 idle after its write
    walker.build_walk(start_words, clock_regs, '0, second_reference, walk, degenerate);
    check(degenerate == (degenerate_out ? 16'(1 << EARLY_OUT_CHANNEL) : 16'h0000),
          $sformatf("scenario: channels 0x%04h have D <= 0 at the dwell start, expected channel %0d %s",
                    degenerate, EARLY_OUT_CHANNEL, out_state));
    position = walker.map_dwell(walk, 0, lane_limit, '0, planned);
    if (position >= walk.size())
      position = 0;
    void'(walker.map_dwell(walk, position, lane_limit, '0, planned));
    searched = planned;
    walker.withdraw(searched, EARLY_WALK_CHANNEL, 2);
    last_slot = (walk.size() - position + LANES - 1) / LANES - 1;
    check(position > 0 && last_slot >= 2 && last_slot < SLOTS - 20,
          $sformatf("scenario: the second dwell holds walk cells %0d to %0d", position, walk.size() - 1));
    check(searched[EARLY_CELL / LANES][EARLY_CELL % LANES].valid &&
          searched[EARLY_CELL / LANES][EARLY_CELL % LANES].channel == EARLY_LARGE_CHANNEL,
          $sformatf("scenario: cell %0d of the second dwell is not a channel %0d cell", EARLY_CELL, EARLY_LARGE_CHANNEL));

    // slot 1 whole, one lane of each later slot, and channel 1's idle lanes
    misses = 0;
    compared = 0;
    for (int slot = 0; slot <= last_slot; slot++)
      for (int lane = 0; lane < LANES; lane++) begin
        cell_t cell_entry;
        longint value;
        longint single;
        bit idle;
        idle = planned[slot][lane].valid && !searched[slot][lane].valid;
        if (!(slot == 1 || lane == (5 * slot) % LANES || idle))
          continue;
        read_energy(slot * LANES + lane, value);
        compared++;
        if (idle) begin
          cell_entry = first_dwell[slot][lane];
          if (cell_entry.valid && !sum_matches(cell_entry, value, dwell_n, single)) begin
            misses++;
            if (misses <= 2)
              fail($sformatf("%s: cell %0d (slot %0d, lane %0d), idle after channel %0d's write, reads %0d, expected the first dwell's sum %0d",
                             writes, slot * LANES + lane, slot, lane, EARLY_WALK_CHANNEL, value, dwell_n * single));
          end
          continue;
        end
        cell_entry = searched[slot][lane];
        if (!cell_entry.valid)
          continue;
        if (!dwell_sum_matches(cell_entry, clock_regs, second_reference, value, dwell_n, single)) begin
          misses++;
          if (misses <= 2 || slot * LANES + lane == EARLY_CELL)
            fail($sformatf("%s: cell %0d (slot %0d, lane %0d, channel %0d) reads %0d after the dwell's %0d steps, expected %0d; channel %0d may not take the dwell's kept covariance, and only channel %0d may leave the dwell",
                           writes, slot * LANES + lane, slot, lane, cell_entry.channel, value, dwell_n, dwell_n * single,
                           EARLY_OUT_CHANNEL, EARLY_WALK_CHANNEL));
        end
      end
    check(misses == 0, $sformatf("%0d of %0d energies of the second dwell are not its two steps after the covariance writes to channel %0d (%s) and walk channel %0d; the dwell must go on with channel %0d alone idle",
                                 misses, compared, EARLY_OUT_CHANNEL, out_state, EARLY_WALK_CHANNEL, EARLY_WALK_CHANNEL));
    dwell_n = 1;
  endtask

  // two walk channels' covariances written in the final step end the dwell, which still
  // completes on its own cells; a lane that goes idle after the writes keeps the first step's sum
  task check_final_step_writes();
    channel_t entry;
    longint step_base;
    longint limit;
    longint final_start;
    int misses;
    int compared;

    if (!aligned) begin
      fail("covariance writes in a final step not checked, the word alignment is unknown");
      return;
    end
    clear_search();
    for (int ch = 0; ch < 7; ch++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = 2 * ch + 3;
      entry.code = 2300 * ch + 700;
      entry.doppler = (ch == 6) ? 300 : 40 + 10 * ch;
      entry.block = int'(expected_reference() - 1);
      entry.a = (ch == 6) ? 6400 : 400;
      entry.c = (ch == 6) ? 3600 : 100;
      load_channel(ch, entry);
    end
    configure_common(32'hffff_ffff, '0);
    dwell_n = 2;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));

    start_search();
    step_base = toggles[EV_STEP];
    limit = vif.cycle + 2 * STEP_CYCLES;
    while (toggles[EV_STEP] == step_base && vif.cycle < limit)
      @(posedge vif.clk_core);
    final_start = stamp[EV_STEP] + PASS_CYCLES;

    // the high halves commit in the middle of the passes of slots 10 and 13
    wait_cycles(final_start + 10 * PASS_CYCLES - 535 - vif.cycle);
    entry = stored[2];
    entry.a = 1600;
    entry.c = 400;
    table_write(4 * 2 + 1, covariance_word(entry));
    wait_cycles(final_start + 13 * PASS_CYCLES - 535 - vif.cycle);
    entry = stored[4];
    entry.a = 1600;
    entry.c = 400;
    table_write(4 * 4 + 1, covariance_word(entry));
    wait_cycles(final_start + 37 * PASS_CYCLES + 100 - vif.cycle);
    stop_search();

    // one lane of each slot from 12 to 35, every lane twice
    misses = 0;
    compared = 0;
    for (int slot = 12; slot < 36; slot++) begin
      cell_t searched;
      longint value;
      longint single;
      int lane;
      lane = (5 * slot) % LANES;
      searched = first_dwell[slot][lane];
      if (!searched.valid)
        continue;
      read_energy(slot * LANES + lane, value);
      compared++;
      if (!sum_matches(searched, value, dwell_n, single) && !sum_matches(searched, value, 1, single)) begin
        misses++;
        if (misses <= 3)
          fail($sformatf("covariance writes of walk channels 2 and 4 in the final step: cell %0d (slot %0d, lane %0d) reads %0d, expected its channel %0d cell's %0d-step sum %0d, or %0d if the lane went idle",
                         slot * LANES + lane, slot, lane, value, searched.channel, dwell_n, dwell_n * single, single));
      end
    end
    check(misses == 0, $sformatf("%0d of %0d energies read after the final step mix two cells", misses, compared));
    dwell_n = 1;
  endtask

  // An ENERGY_DATA read requested as a pass hands over its results must wait for the window and
  // leave it alone. One read per pass of the dwell's second step, its 16th SCK rise moved by one
  // cycle each time across strobe 1. Lane 0 of every slot then adds its step to an old sum.
  localparam int WINDOW_READS = 12;
  localparam int WINDOW_READ_FIRST = -8;
  localparam int WINDOW_READ_CELL = LANES;

  task check_read_at_window();
    channel_t entry;
    cell_t read_entry;
    longint read_expected;
    longint last_word_base;
    longint first_strobe;
    longint limit;
    longint returned [WINDOW_READS];
    real period;
    bit [7:0] status;
    bit [31:0] data;

    for (int ch = 0; ch < CHANNELS; ch++)
      if (loaded[ch].enable)
        load_channel(ch, blank_channel());
    write_clock(blank_clock(), expected_reference() - 1, 0, 0);

    // two rows of 63 cells at Doppler 0, so every cell keeps its code from step to step
    for (int ch = 0; ch < 2; ch++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = 5 + ch;
      entry.code = 2000 + 7000 * ch;
      entry.block = int'(expected_reference() - 1);
      entry.a = 7000;
      entry.c = 1;
      load_channel(ch, entry);
    end
    configure_common(64'hffff_ffff, '0);
    dwell_n = 2;
    lane_limit = 1;
    predict_first_dwell(int'(expected_reference()));
    read_entry = first_dwell[WINDOW_READ_CELL / LANES][0];
    read_expected = steps_energy(lanes.cell_energy(stored[read_entry.channel].prn, read_entry.code, read_entry.doppler));
    write_reg(REG_ENERGY_INDEX, WINDOW_READ_CELL);

    // strobe 1 of slot 2 in the second step, then one every 1,200 cycles
    last_word_base = toggles[EV_LAST_WORD];
    start_search();
    limit = vif.cycle + 2 * STEP_CYCLES;
    while (toggles[EV_LAST_WORD] - last_word_base < SLOTS + 3 && vif.cycle < limit)
      @(posedge vif.clk_core);
    first_strobe = stamp[EV_LAST_WORD] + PASS_CYCLES;
    period = real'(vif.core_half_fs) * 2.0e-6;

    // The frame starts 1,600 ns before its 16th rise. A quarter cycle keeps the rise off the
    // clk_core edges.
    for (int n = 0; n < WINDOW_READS; n++) begin
      longint strobe;
      strobe = first_strobe + PASS_CYCLES * n;
      while (vif.cycle < strobe - 200)
        @(negedge vif.clk_core);
      #(period * (real'(strobe - vif.cycle) - 0.5 + real'(WINDOW_READ_FIRST + n) + 0.25) - 1600.0);
      spi_read(REG_ENERGY_DATA, data, status);
      returned[n] = longint'(data);
    end
    check(toggles[EV_LAST_WORD] - last_word_base == SLOTS + 3 + WINDOW_READS &&
          stamp[EV_LAST_WORD] == first_strobe + PASS_CYCLES * (WINDOW_READS - 1),
          "scenario: the reads did not meet strobe 1 of slots 3 and on at 1,200-cycle intervals");
    stop_search();

    for (int n = 0; n < WINDOW_READS; n++) begin
      cell_t lane_entry;
      longint value;
      longint step_value;
      real offset;
      int slot;
      slot = 3 + n;
      offset = real'(WINDOW_READ_FIRST + n) + 0.25;
      lane_entry = first_dwell[slot][0];
      read_energy(slot * LANES, value);
      step_value = lanes.cell_energy(stored[lane_entry.channel].prn, lane_entry.code, lane_entry.doppler);
      check(value == steps_energy(step_value),
            $sformatf("reads have no side effects: with the 16th SCK rise of an ENERGY_DATA read of cell %0d at %.2f cycles from strobe 1 of slot %0d, lane 0 of that window (cell %0d) sums to %0d, expected e_old + e_step = %0d + %0d = %0d",
                      WINDOW_READ_CELL, offset, slot, slot * LANES, value, step_value, step_value, steps_energy(step_value)));
      check(returned[n] == read_expected,
            $sformatf("ENERGY_DATA read of cell %0d with its 16th SCK rise at %.2f cycles from strobe 1 of slot %0d returned %0d, expected its sum %0d",
                      WINDOW_READ_CELL, offset, slot, returned[n], read_expected));
    end
    dwell_n = 1;
    lane_limit = 0;
  endtask

  // registers and frames
  task run_spi();
    bit [31:0] data;
    bit [7:0] status;
    bit [7:0] rx [$];
    bit [7:0] tx [$];
    bit [7:0] unmapped [6];
    bit [7:0] rw_address [9];
    bit [31:0] rw_mask [9];
    bit [31:0] rw_value [9];
    channel_t entry;
    clock_regs_t regs;
    longint base;
    bit seen;
    bit ready;

    satellites.delete();
    stream = make_stream(64'd404);
    power_up(1.5);

    // reset values
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_reg(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after reset");
    expect_reg(REG_CONTROL, 32'hffff_ffff, CONTROL_RESET, "CONTROL after reset");
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, THRESHOLD_RESET, "THRESHOLD after reset");
    expect_reg(REG_FOUND, 32'hffff_ffff, 32'h0, "FOUND after reset");
    expect_reg(REG_IRQ_MASK, 32'hffff_ffff, 32'h0, "IRQ_MASK after reset");
    expect_reg(REG_FLAGS, 32'hffff_ffff, 32'h0, "FLAGS after reset");
    for (bit [7:0] address = REG_CLK_BIAS; address <= REG_CLK_NOISE; address++)
      expect_reg(address, 32'hffff_ffff, 32'h0, "clock register after reset");
    expect_reg(REG_BIST_RESULT, 32'hffff_ffff, 32'h0, "BIST_RESULT after reset");
    expect_reg(REG_ENERGY_INDEX, 32'hffff_ffff, 32'h0, "ENERGY_INDEX after reset");

    // the staging register of the table window resets to 0
    write_reg(REG_TABLE + 8'd21, 32'h1234_5678);
    begin
      bit [63:0] back;
      table_read(10, back);
      check(back == 64'h1234_5678_0000_0000, $sformatf("high half written alone after reset: word 10 reads 0x%016h", back));
    end

    // read-write registers
    rw_address = '{REG_THRESHOLD, REG_IRQ_MASK, REG_CLK_BIAS, REG_CLK_DRIFT, REG_CLK_P11, REG_CLK_P12, REG_CLK_P22,
                   REG_CLK_BLOCK, REG_CLK_NOISE};
    rw_mask = '{32'hffff_ffff, 32'h0000_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'h000f_ffff, 32'h000f_ffff,
                32'h000f_ffff, 32'h0000_ffff, 32'hffff_ffff};
    for (int pattern = 0; pattern < 3; pattern++)
      for (int n = 0; n < 9; n++) begin
        rw_value[n] = (pattern == 0) ? 32'ha5c3_5a3c : (pattern == 1) ? 32'h5a3c_a5c3 : 32'(filler.next());
        write_reg(rw_address[n], rw_value[n]);
        expect_reg(rw_address[n], 32'hffff_ffff, rw_value[n] & rw_mask[n], "read-write register");
      end
    write_reg(REG_ENERGY_INDEX, 32'hffff_fabc);
    expect_reg(REG_ENERGY_INDEX, 32'hffff_ffff, 32'h0000_02bc, "ENERGY_INDEX");
    for (int index = 1536; index < 2048; index += 511) begin
      longint value;
      read_energy(index, value);
      check(value == 0, $sformatf("ENERGY_DATA of index %0d reads %0d, expected 0", index, value));
    end

    // CONTROL fields
    write_reg(REG_CONTROL, control_word(1'b0, 0, 0));
    expect_reg(REG_CONTROL, 32'hffff_ffff, control_word(1'b0, 1, 0), "dwell written as 0");
    write_reg(REG_CONTROL, control_word(1'b0, 25, 31));
    expect_reg(REG_CONTROL, 32'hffff_ffff, control_word(1'b0, 20, 31), "dwell written as 25");
    write_reg(REG_CONTROL, control_word(1'b0, 7, 4) | 32'hffe0_e0f8);
    expect_reg(REG_CONTROL, 32'hffff_ffff, control_word(1'b0, 7, 4), "dwell 7, lane limit 4, other bits set");
    write_reg(REG_CONTROL, control_word(1'b0, 1, 0));

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    write_reg(REG_STATUS, 32'hffff_ffff);
    write_reg(REG_FLAGS, 32'hffff_ffff);
    write_reg(REG_BIST_RESULT, 32'hffff_ffff);
    write_reg(REG_FOUND, 32'hffff_ffff);
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_reg(REG_FLAGS, 32'hffff_ffff, 32'h0, "FLAGS after a write");
    expect_reg(REG_BIST_RESULT, 32'hffff_ffff, 32'h0, "BIST_RESULT after a write");
    expect_reg(REG_FOUND, 32'hffff_ffff, 32'h0, "FOUND after writing ones");
    expect_reg(REG_STATUS, 32'h0000_002f, 32'h0, "STATUS after a write");

    // unknown commands
    write_reg(REG_THRESHOLD, 32'h0000_4444);
    tx = {8'h01, REG_THRESHOLD, 8'h55, 8'h55, 8'h55, 8'h55, 8'h00};
    spi_transfer(tx, rx, -1.0, -1);
    check(rx[0] == 8'h80 && {rx[1], rx[2], rx[3], rx[4], rx[5], rx[6]} == 0,
          $sformatf("frame with command 0x01 returned 0x%02h then non-zero bytes", rx[0]));
    tx = {8'h83, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    spi_transfer(tx, rx, -1.0, -1);
    check(rx[0] == 8'h80 && {rx[1], rx[2], rx[3], rx[4], rx[5], rx[6]} == 0,
          $sformatf("frame with command 0x83 returned data 0x%02h%02h%02h%02h", rx[3], rx[4], rx[5], rx[6]));
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h0000_4444, "THRESHOLD after a frame with an unknown command");

    // unmapped addresses
    write_reg(REG_THRESHOLD, 32'h1357_9bdf);
    write_reg(REG_IRQ_MASK, 32'h0000_2468);
    unmapped = '{8'h11, 8'h12, 8'h20, 8'h3f, 8'h40, 8'h7f};
    foreach (unmapped[n]) begin
      write_reg(unmapped[n], 32'hffff_ffff);
      expect_reg(unmapped[n], 32'hffff_ffff, 32'h0, "unmapped address");
    end
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h1357_9bdf, "THRESHOLD after unmapped writes");
    expect_reg(REG_IRQ_MASK, 32'h0000_ffff, 32'h0000_2468, "IRQ_MASK after unmapped writes");
    expect_reg(REG_CONTROL, 32'hffff_ffff, control_word(1'b0, 1, 0), "CONTROL after unmapped writes");

    // table window staging
    write_reg(REG_CLK_BIAS, 0);
    write_reg(REG_CLK_DRIFT, 0);
    for (int word = 0; word < 64; word += 7) begin
      bit [63:0] value;
      bit [63:0] back;
      bit [31:0] low;
      value = (word % 4 == 0) ? {1'b0, 10'd0, 5'(word), 16'(word * 3), 16'(word * 5), 16'(word * 100)} : {filler.next()};
      table_write(word, value);
      table_read(word, back);
      check(back == value, $sformatf("table word %0d reads 0x%016h, written 0x%016h", word, back, value));
      low = (word % 4 == 0) ? value[31:0] ^ 32'hffff_0001 : ~value[31:0];
      write_reg(REG_TABLE + 8'(2 * word), low);
      table_read(word, back);
      check(back == value, $sformatf("table word %0d changed to 0x%016h by a low-half write alone", word, back));
      write_reg(REG_TABLE + 8'(2 * word + 1), value[63:32]);
      table_read(word, back);
      check(back == {value[63:32], low},
            $sformatf("table word %0d reads 0x%016h after the high half, expected 0x%016h", word, back, {value[63:32], low}));
    end

    // staging shared by all words
    write_reg(REG_TABLE + 8'(2 * 13), 32'hcafe_0013);
    write_reg(REG_TABLE + 8'(2 * 50 + 1), 32'h0bee_0050);
    begin
      bit [63:0] back;
      table_read(50, back);
      check(back == 64'h0bee_0050_cafe_0013, $sformatf("word 50 after a low half staged for word 13: 0x%016h", back));
    end

    // prediction less the correction
    begin
      longint bias_values [5];
      longint drift_values [5];
      int codes [5];
      bias_values = '{10816, -10944, 10944, -1344, -2048};
      drift_values = '{-1344, 1216, -704, 64, 192};
      codes = '{20, 16360, 8000, 3, 16360};
      for (int n = 0; n < 5; n++) begin
        bit [63:0] back;
        channel_t expected_entry;
        regs = blank_clock();
        regs.bias = bias_values[n];
        regs.drift = drift_values[n];
        write_reg(REG_CLK_BIAS, 32'(regs.bias));
        write_reg(REG_CLK_DRIFT, 32'(regs.drift));
        clock_regs = regs;
        entry = blank_channel();
        entry.prn = 5 + n;
        entry.code = codes[n];
        entry.doppler = 100 - 70 * n;
        entry.block = 16'h1234 + n;
        load_channel(2 + n, entry);
        expected_entry = stored_form(entry, regs);
        table_read(4 * (2 + n), back);
        check(back == prediction_word(expected_entry),
              $sformatf("prediction with correction (%0d, %0d)/256: reads 0x%016h, expected 0x%016h",
                        regs.bias, regs.drift, back, prediction_word(expected_entry)));
      end
      write_reg(REG_CLK_BIAS, 0);
      write_reg(REG_CLK_DRIFT, 0);
      clock_regs = blank_clock();
    end

    // spi_cs_n rising 5 ns and 60 ns after the last rise
    spi_write(REG_THRESHOLD, 32'h0bad_cafe, status, 5.0);
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h0bad_cafe, "write ended 5 ns after the last SCK rise");
    spi_write(REG_THRESHOLD, 32'h1bad_cafe, status, 60.0);
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h1bad_cafe, "write ended 60 ns after the last SCK rise");
    for (int n = 0; n < 2; n++) begin
      real release_ns;
      release_ns = (n == 0) ? 5.0 : 60.0;
      base = toggles[EV_BIST];
      spi_write(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_BIST, status, release_ns);
      wait_event(EV_BIST, 60000, seen);
      wait_cycles(8000);
      check(toggles[EV_BIST] - base == 1,
            $sformatf("BIST start ended %.0f ns after the last SCK rise ran %0d times", release_ns, toggles[EV_BIST] - base));
    end

    // short and long frames
    write_reg(REG_THRESHOLD, 32'h0000_1111);
    tx = {8'h02, REG_THRESHOLD, 8'h22, 8'h22, 8'h22, 8'h22};
    spi_transfer(tx, rx, -1.0, 47);
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h0000_1111, "write cut after 47 bits");
    tx = {8'h02, REG_THRESHOLD, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88};
    spi_transfer(tx, rx, -1.0, -1);
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h3344_5566, "write with two extra bytes");

    // A write that crosses while the request port is still busy with the previous one must
    // wait for it. SPI timing within the specification leaves no such overlap, so the core and
    // sample clocks are stopped while the second frame is sent, 4 to 9 cycles after the first
    // write's commit. By then the core has taken the first write from the hold registers.
    for (int offset = 4; offset <= 9; offset++) begin
      bit [63:0] back;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] value;
      low = 32'h0101_0000 | 32'(offset);
      high = 32'h0202_0000 | 32'(offset);
      value = 32'h0303_0000 | 32'(offset);
      write_reg(REG_THRESHOLD, 32'h0);
      write_reg(REG_TABLE + 8'd20, low);
      fork
        write_reg(REG_TABLE + 8'd21, high);
        begin
          repeat (48)
            @(posedge vif.spi_sck);
          repeat (offset)
            @(posedge vif.clk_core);
          vif.core_clock_on = 1'b0;
          vif.sample_clock_on = 1'b0;
        end
      join
      write_reg(REG_THRESHOLD, value);
      #(200.0);
      vif.core_clock_on = 1'b1;
      vif.sample_clock_on = 1'b1;
      wait_cycles(20);
      read_reg(REG_THRESHOLD, data);
      table_read(10, back);
      check(data == value && back == {high, low},
            $sformatf("write sent with the core clock stopped %0d cycles after a table write: THRESHOLD 0x%08h, table word 10 0x%016h",
                      offset, data, back));
    end

    // table reads while the search runs
    wait_ring_ready(STEP_CYCLES, ready);
    set_sample_ratio(6.0);
    unload_all();
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
    for (int ch = 0; ch < 4; ch++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = 3 + ch;
      entry.code = 2000 * ch + 100;
      entry.doppler = 30 * ch - 40;
      entry.block = ch;
      entry.a = 256 + 64 * ch;
      entry.b = 16 * ch - 20;
      entry.c = 256;
      load_channel(ch, entry);
    end
    dwell_n = 1;
    lane_limit = 0;
    start_search();
    for (int n = 0; n < 24; n++) begin
      bit [63:0] back;
      int ch;
      ch = n % 4;
      table_read(4 * ch + (n / 4) % 2, back);
      check(back == (((n / 4) % 2) ? covariance_word(stored[ch]) : prediction_word(stored[ch])),
            $sformatf("table word %0d read during the search: 0x%016h", 4 * ch + (n / 4) % 2, back));
    end
    read_status(data);
    check(data[STATUS_RUNNING], "STATUS does not show the search running");
    stop_search();
    read_status(data);
    check(!data[STATUS_RUNNING], "STATUS shows the search running after it was stopped");

    check_reload_dwell();
    check_disabled_covariance();
    check_early_out_covariance(1'b0);
    check_early_out_covariance(1'b1);
    check_final_step_writes();
    check_read_at_window();
  endtask

  // Design review case at a smaller scale: a 4 ms dwell, a strong satellite on channel 3 and
  // channel 7 reloaded every 3 ms, in the middle of steps 2 and 5. Channel 3 must be confirmed
  // within its search and confirm dwells. The rule is the same at any dwell, and the review's
  // 20 ms dwell would take about an hour per start in gate-level simulation.
  // The reloads alternate channel 7's covariance between about 7 and 28 cells, so channel 3
  // keeps its slots only if the walk goes on counting channel 7 from the dwell start's words.
  localparam int RELOAD_DWELL = 4;
  localparam int RELOAD_STEPS = 3;
  localparam int RELOAD_PRN = 17;

  task check_reload_dwell();
    satellite_t sat;
    channel_t entry;
    channel_t reloaded;
    bit seen;
    real truth;
    longint start_cycle;
    longint next_reload;
    longint deadline;
    int reloads;
    bit [31:0] data;
    bit [63:0] record;
    bit ready;
    string outcome;
    string reload_steps;
    longint first_step;
    bit candidate_read;

    satellites.delete();
    sat.prn = RELOAD_PRN;
    sat.code = 3333.0;
    sat.doppler_hz = 31.25 * 64.0;
    sat.phase = 0.3;
    sat.amplitude = 0.2;
    satellites.push_back(sat);
    stream = make_stream(64'd405);

    // BIST above emptied the ring, so the word alignment is found again from a chip reset
    power_up(1.5);
    unload_all();
    wait_ring_ready(STEP_CYCLES, ready);
    if (!ready)
      return;
    set_sample_ratio(6.0);
    calibrate();
    if (!aligned)
      return;

    unload_all();
    write_clock(blank_clock(), expected_reference() - 1, 0, 0);
    truth = chip_frame_code(sat.code);
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = RELOAD_PRN;
    entry.block = int'(expected_reference() - 1);
    entry.code = code_wrap(longint'($floor(truth + 0.5)) - 8);
    entry.doppler = 64;
    entry.a = 64;
    entry.c = 16;
    load_channel(3, entry);
    reloaded = entry;
    reloaded.prn = 22;
    reloaded.code = 12000;
    reloaded.doppler = -50;
    load_channel(7, reloaded);

    dwell_n = RELOAD_DWELL;
    lane_limit = 0;
    configure_common(longint'(RELOAD_DWELL) * SEARCH_THRESHOLD, 16'h0008);

    // channel 7 is written in the first dwell, so its cells are idle in the final step
    predict_first_dwell(int'(expected_reference()), 16'h0080);
    check(expected_candidates == 16'h0008, $sformatf("scenario: model candidates 0x%04h, expected channel 3", expected_candidates));
    start_search();
    start_cycle = vif.cycle;
    first_step = toggles[EV_STEP];
    next_reload = start_cycle + RELOAD_STEPS * STEP_CYCLES - STEP_CYCLES / 2;
    deadline = start_cycle + (2 * RELOAD_DWELL + 2) * STEP_CYCLES;
    reloads = 0;
    reload_steps = "";
    seen = 1'b0;
    candidate_read = 1'b0;
    while (!seen && vif.cycle < deadline) begin
      @(posedge vif.clk_core);
      seen = toggles[EV_PEAK] != 0 && stamp[EV_PEAK] > start_cycle;
      if (!seen && vif.cycle >= next_reload) begin
        reloaded.a = (reloads % 2 == 0) ? 256 : 64;
        reloaded.c = (reloads % 2 == 0) ? 64 : 16;
        load_channel(7, reloaded);
        reload_steps = {reload_steps, $sformatf(" %0d", toggles[EV_STEP] - first_step)};
        reloads++;
        next_reload += RELOAD_STEPS * STEP_CYCLES;
      end

      // the candidate is read once the first dwell has recorded it
      if (!candidate_read && toggles[EV_STEP] - first_step >= RELOAD_DWELL) begin
        wait_cycles(PASS_CYCLES + 80);
        read_reg(REG_FLAGS, data);
        check(data[31:16] == 16'h0008, $sformatf("after a first dwell with channel 7 reloaded, channels 0x%04h are confirming, expected channel 3",
                                                 data[31:16]));
        if (data[19])
          check_candidate(3);
        candidate_read = 1'b1;
      end
    end
    stop_search();
    outcome = seen ? "confirmed" : "not confirmed";
    $display("reloads of channel 7: %0d, in steps%s, channel 3 %s after %0d steps", reloads, reload_steps, outcome,
             (vif.cycle - start_cycle) / STEP_CYCLES);
    check(reloads >= 2, $sformatf("scenario: channel 7 reloaded %0d times before channel 3 was confirmed", reloads));
    check(seen, $sformatf("channel 3 not confirmed within %0d steps of a %0d ms dwell while channel 7 is reloaded every %0d ms",
                          2 * RELOAD_DWELL + 2, RELOAD_DWELL, RELOAD_STEPS));
    read_reg(REG_FOUND, data);
    check(data[15:0] == 16'h0008, $sformatf("FOUND 0x%04h with channel 7 reloaded, expected channel 3", data[15:0]));
    if (seen) begin
      int code;
      int doppler;
      longint energy;
      table_read(4 * 3 + 2, record);
      code = int'(record[15:0]);
      doppler = signed16(longint'(record[31:16]));
      energy = longint'(record[63:32]);
      check(energy == steps_energy(lanes.cell_energy(RELOAD_PRN, code, doppler)),
            $sformatf("channel 3 peak at code %0d Doppler %0d has energy %0d, model %0d for %0d steps",
                      code, doppler, energy, steps_energy(lanes.cell_energy(RELOAD_PRN, code, doppler)), dwell_n));
      check(code_wrap(code - longint'($floor(truth + 0.5)) + 8) <= 16 && doppler == 64,
            $sformatf("channel 3 peak at code %0d Doppler %0d, satellite at code %.1f Doppler 64", code, doppler, truth));
    end
    dwell_n = 1;
  endtask

  // resets
  task reset_at_edge(int edge_index, real delay_ns, real length_ns);
    repeat (edge_index + 1)
      @(vif.spi_sck);
    #(delay_ns);
    pulse_reset(length_ns);
  endtask

  task run_resets();
    bit [31:0] data;
    bit [7:0] status;
    bit [7:0] rx [$];
    bit [7:0] tx [$];
    bit [31:0] value;
    int spread [$];
    channel_t entry;
    bit seen;
    bit ready;

    satellites.delete();
    stream = make_stream(64'd505);
    power_up(1.5);

    // transfers while the core is held in reset
    vif.rst_n = 1'b0;
    #(RESET_MIN_NS);
    spi_write(REG_THRESHOLD, 32'h1234_5678, status);
    check(status == 8'h00, $sformatf("write during reset: status 0x%02h, expected 0x00", status));
    spi_read(REG_ID, data, status);
    check(status == 8'h00 && data == 0, $sformatf("read during reset: status 0x%02h data 0x%08h, expected zeros", status, data));
    pulse_reset(10.0);
    wait_cycles(20);
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, THRESHOLD_RESET, "THRESHOLD after a write during reset");

    // rst_n at every SCK edge of a write
    for (int edge_index = 0; edge_index < 96; edge_index++) begin
      value = 32'h5a00_0000 | 32'(edge_index);
      fork
        spi_write(REG_THRESHOLD, value, status);
        reset_at_edge(edge_index, 10.0, RESET_MIN_NS);
      join
      wait_reset_settled();
      spi_read(REG_THRESHOLD, data, status);
      if (status != 8'h80 || data != THRESHOLD_RESET)
        fail($sformatf("rst_n after SCK edge %0d of a write: next read status 0x%02h THRESHOLD 0x%08h", edge_index, status, data));
    end

    // rst_n at SCK edges of a read
    for (int edge_index = 0; edge_index < 112; edge_index += 5) begin
      bit [55:0] expected;
      bit [55:0] got;
      tx = {8'h03, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      fork
        spi_transfer(tx, rx, -1.0, -1);
        reset_at_edge(edge_index, 10.0, RESET_MIN_NS);
      join
      wait_reset_settled();
      expected = {8'h80, 8'h00, 8'h00, ID_VALUE};
      for (int n = 0; n < 56; n++)
        if (2 * n > edge_index)
          expected[55 - n] = 1'b0;
      got = {rx[0], rx[1], rx[2], rx[3], rx[4], rx[5], rx[6]};
      check(got == expected, $sformatf("rst_n after SCK edge %0d of a read: MISO 0x%014h, expected 0x%014h", edge_index, got, expected));
      expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "first read after a reset in a read");
    end

    // access right after rst_n rises
    for (int delay = 0; delay < 16; delay++) begin
      vif.rst_n = 1'b0;
      #(RESET_MIN_NS);
      @(negedge vif.clk_core);
      vif.rst_n = 1'b1;
      release_edge = sample_edges;
      wait_cycles(delay);
      value = 32'hc0de_0000 | 32'(delay);
      spi_write(REG_THRESHOLD, value, status);
      read_reg(REG_THRESHOLD, data);
      if (status == 8'h80)
        check(data == value, $sformatf("write %0d cycles after reset release accepted but THRESHOLD 0x%08h", delay, data));
      else if (status == 8'h00)
        check(data == THRESHOLD_RESET, $sformatf("write %0d cycles after reset release refused but THRESHOLD 0x%08h", delay, data));
      else
        fail($sformatf("write %0d cycles after reset release: status 0x%02h", delay, status));
      if (delay >= 13)
        check(status == 8'h80, $sformatf("write %0d cycles after reset release refused", delay));
    end

    // rst_n as a write crosses into clk_core
    for (int offset = -2; offset <= 8; offset++) begin
      write_reg(REG_THRESHOLD, 32'h0);
      fork
        spi_write(REG_THRESHOLD, 32'h7777_0000 | 32'(offset + 2), status);
        begin
          repeat (95)
            @(vif.spi_sck);
          @(posedge vif.clk_core);
          if (offset < 0)
            #(real'(vif.core_half_fs) * real'(2 * offset) / 1.0e6 + 80.0);
          else
            repeat (offset)
              @(posedge vif.clk_core);
          pulse_reset(RESET_MIN_NS);
        end
      join
      wait_reset_settled();
      expect_reg(REG_THRESHOLD, 32'hffff_ffff, THRESHOLD_RESET,
                 $sformatf("THRESHOLD after rst_n %0d core cycles from the last SCK rise of its write", offset));
    end

    // soft reset during the search
    wait_ring_ready(STEP_CYCLES, ready);
    set_sample_ratio(6.0);
    unload_all();
    for (int ch = 0; ch < 3; ch++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = 10 + ch;
      entry.code = 4000 * ch + 17;
      entry.doppler = 20 * ch;
      entry.a = 400;
      entry.c = 300;
      load_channel(ch, entry);
    end
    begin
      clock_regs_t regs;
      regs = blank_clock();
      regs.bias = 3 << 8;
      regs.drift = -2 << 8;
      regs.p11 = 100;
      regs.p22 = 50;
      write_clock(regs, 7, 1, 1);
    end
    write_reg(REG_THRESHOLD, 32'h7fff_ffff);
    write_reg(REG_IRQ_MASK, 32'h0000_00ff);
    dwell_n = 2;
    lane_limit = 0;
    start_search();
    wait_cycles(5 * PASS_CYCLES + 321);
    pass_watch = 1'b0;
    strobe_guard = 1'b1;
    write_reg(REG_CONTROL, control_word(1'b1, dwell_n, lane_limit) | CONTROL_SOFT_RESET);
    begin
      bit [63:0] back;
      table_read(1, back);
      check(back == covariance_word(stored[0]), $sformatf("table word 1 after a soft reset: 0x%016h", back));
    end
    strobe_seen = scan_out_level;
    clear_strobe_state();
    strobe_guard = 1'b0;
    pass_watch = 1'b1;
    expect_reg(REG_CLK_BIAS, 32'hffff_ffff, 32'h0, "CLK_BIAS after a soft reset");
    expect_reg(REG_CLK_P11, 32'h000f_ffff, 32'h0, "CLK_P11 after a soft reset");
    expect_reg(REG_FLAGS, 32'hffff_ffff, 32'h0, "FLAGS after a soft reset");
    expect_reg(REG_FOUND, 32'hffff_ffff, 32'h0, "FOUND after a soft reset");
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h7fff_ffff, "THRESHOLD kept by a soft reset");
    expect_reg(REG_IRQ_MASK, 32'h0000_ffff, 32'h0000_00ff, "IRQ_MASK kept by a soft reset");
    expect_reg(REG_CONTROL, 32'hffff_ffff, control_word(1'b1, dwell_n, lane_limit), "CONTROL after a soft reset");
    read_status(data);
    check(data[STATUS_RING_READY], "soft reset emptied the ring");
    begin
      longint before_reset;
      before_reset = pass_intervals;
      wait_cycles(6 * PASS_CYCLES);
      check(pass_intervals > before_reset, "no passes after a soft reset with the search enabled");
    end

    // both resets together
    pass_watch = 1'b0;
    fork
      spi_write(REG_CONTROL, control_word(1'b1, dwell_n, lane_limit) | CONTROL_SOFT_RESET, status, 5.0);
      begin
        repeat (95)
          @(vif.spi_sck);
        repeat (3)
          @(posedge vif.clk_core);
        pulse_reset(RESET_MIN_NS);
      end
    join
    wait_reset_settled();
    check_reset_values("rst_n during a soft reset");

    // rst_n from random states
    for (int trial = 0; trial < 2; trial++) begin
      int moves;
      moves = 3 + filler.below(6);
      for (int n = 0; n < moves; n++) begin
        case (filler.below(5))
          0: write_reg(REG_THRESHOLD, 32'(filler.next()));
          1: write_reg(REG_CONTROL, control_word(1'b1, 1 + filler.below(3), filler.below(17)));
          2: write_reg(8'(REG_CLK_BIAS + filler.below(7)), 32'(filler.next()));
          3: write_reg(REG_TABLE + 8'(filler.below(128)), 32'(filler.next()));
          default: write_reg(REG_IRQ_MASK, 32'(filler.next()));
        endcase
      end
      fork
        spi_write(8'(REG_CLK_BIAS + filler.below(7)), 32'(filler.next()), status);
        begin
          #(real'(filler.below(6000)));
          pulse_reset(RESET_MIN_NS);
        end
      join
      wait_reset_settled();
      check_reset_values($sformatf("rst_n at a random moment, trial %0d", trial));
      unload_all();
    end

    // rst_n around a word crossing into clk_core. A word gained or lost at the reset would move the
    // first pass by 16 samples. Steps of a third of a sample are half a core cycle at this rate.
    set_sample_ratio(1.5);
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = CAL_PRN;
    entry.code = CAL_CODE;
    entry.a = 1;
    entry.c = 1;
    spread.delete();
    for (int phase = 0; phase < 6; phase++) begin
      longint target;
      longint first_pass;
      target = sample_edges + 32;
      while ((target - release_edge - WORD_START) % 16 != (15 + phase / 3) % 16)
        target++;
      wait_sample_edge(target);
      #(real'(vif.sample_half_fs) * 2.0 / 3.0e6 * real'(phase % 3));
      pulse_reset(RESET_MIN_NS);
      wait_cycles(16);
      clock_regs = blank_clock();
      load_channel(0, entry);
      dwell_n = 1;
      lane_limit = 0;
      write_reg(REG_THRESHOLD, 32'hffff_ffff);
      start_search();
      pass_watch = 1'b0;
      wait_event(EV_PASS, 2 * SAMPLES * 2, seen);
      first_pass = sample_edges - release_edge;
      write_reg(REG_CONTROL, control_word(1'b0, 1, 0));
      if (!seen)
        fail($sformatf("no pass after rst_n at word phase %0d", phase));
      else
        spread.push_back(int'(first_pass));
    end

    // clk_sample stopped through the reset
    vif.sample_clock_on = 1'b0;
    pulse_reset(RESET_MIN_NS);
    wait_cycles(3000);
    read_status(data);
    check(data == 0, $sformatf("STATUS 0x%08h with the sample clock stopped", data));
    write_reg(REG_THRESHOLD, 32'h0000_abcd);
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, 32'h0000_abcd, "THRESHOLD with the sample clock stopped");
    clock_regs = blank_clock();
    load_channel(0, entry);
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
    start_search();
    pass_watch = 1'b0;
    wait_cycles(2000);
    check(toggles[EV_PASS] == 0 || stamp[EV_PASS] < release_cycle, "a pass started with the sample clock stopped");
    begin
      longint restart_edge;
      longint first_pass;
      restart_edge = sample_edges;
      vif.sample_clock_on = 1'b1;
      wait_event(EV_PASS, 2 * SAMPLES * 2, seen);
      first_pass = sample_edges - restart_edge;
      write_reg(REG_CONTROL, control_word(1'b0, 1, 0));
      if (!seen)
        fail("no pass after the sample clock returned");
      else
        spread.push_back(int'(first_pass));
    end
    if (spread.size() > 0) begin
      int low;
      int high;
      low = spread[0];
      high = spread[0];
      foreach (spread[n]) begin
        low = spread[n] < low ? spread[n] : low;
        high = spread[n] > high ? spread[n] : high;
      end
      $display("first pass after reset: %0d to %0d samples after the sample domain could start", low, high);
      check(high - low <= 4, $sformatf("first pass after reset between %0d and %0d samples: a word was gained or lost", low, high));
      check(low >= SAMPLES, $sformatf("first pass %0d samples after reset, before 1,200 words could be stored", low));
    end
  endtask

  task check_reset_values(string context_text);
    expect_reg(REG_THRESHOLD, 32'hffff_ffff, THRESHOLD_RESET, {"THRESHOLD, ", context_text});
    expect_reg(REG_CONTROL, 32'hffff_ffff, CONTROL_RESET, {"CONTROL, ", context_text});
    expect_reg(REG_IRQ_MASK, 32'hffff_ffff, 32'h0, {"IRQ_MASK, ", context_text});
    expect_reg(REG_FOUND, 32'hffff_ffff, 32'h0, {"FOUND, ", context_text});
    expect_reg(REG_FLAGS, 32'hffff_ffff, 32'h0, {"FLAGS, ", context_text});
    expect_reg(REG_STATUS, 32'hffff_ffff, 32'h0, {"STATUS, ", context_text});
    for (bit [7:0] address = REG_CLK_BIAS; address <= REG_CLK_NOISE; address++)
      expect_reg(address, 32'hffff_ffff, 32'h0, {"clock register, ", context_text});
    expect_reg(REG_ENERGY_INDEX, 32'hffff_ffff, 32'h0, {"ENERGY_INDEX, ", context_text});
    check(irq_level === 1'b0, {"irq, ", context_text});
  endtask

  // stop committed about 150 cycles into a pass, so that the previous pass's energies are
  // written and the pass in progress has most of its replay to go
  task stop_in_pass(output longint commit, output longint energy_base, output longint pass_base);
    bit seen;
    wait_event(EV_PASS, 3 * PASS_CYCLES, seen);
    wait_cycles(PASS_CYCLES - 410);
    pass_watch = 1'b0;
    fork
      write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit));
      begin
        repeat (48)
          @(posedge vif.spi_sck);
        commit = vif.cycle;
        energy_base = toggles[EV_ENERGY];
        pass_base = toggles[EV_PASS];
      end
    join
  endtask

  task read_status_at(output bit [31:0] status, output longint request);
    fork
      read_status(status);
      begin
        repeat (16)
          @(posedge vif.spi_sck);
        request = vif.cycle;
      end
    join
  endtask

  task check_running_after_stop();
    bit [31:0] data;
    bit [63:0] back;
    longint commit;
    longint energy_base;
    longint pass_base;
    longint written;
    longint early;
    longint request;
    longint bist_base;
    longint bist_commit;
    bit energy_after;
    int polls;
    bit running;

    write_reg(REG_THRESHOLD, 32'hffff_ffff);
    dwell_n = 1;
    lane_limit = 0;

    // running against strobe 2 of the cut pass
    start_search();
    stop_in_pass(commit, energy_base, pass_base);
    written = -1;
    early = -1;
    running = 1'b1;
    polls = 0;
    while (running && polls < 6) begin
      read_status_at(data, request);
      polls++;
      if (written < 0 && toggles[EV_ENERGY] != energy_base && stamp[EV_ENERGY] <= request)
        written = stamp[EV_ENERGY];
      running = data[STATUS_RUNNING];
      if (!running && written < 0)
        early = request;
    end
    if (running)
      fail($sformatf("running still 1 at cycle %0d, %0d cycles after search_enable was cleared (strobe 2 of the pass in progress at cycle %0d)",
                     request, request - commit, written));
    wait_cycles(PASS_CYCLES);
    if (early >= 0)
      fail($sformatf("running read 0 at cycle %0d, %0d cycles after search_enable was cleared at cycle %0d, but strobe 2 of the pass in progress came at cycle %0d; running must stay 1 until those energies are written",
                     early, early - commit, commit, toggles[EV_ENERGY] != energy_base ? stamp[EV_ENERGY] : -1));
    check(toggles[EV_PASS] == pass_base,
          $sformatf("%0d passes started after search_enable was cleared", toggles[EV_PASS] - pass_base));
    check(toggles[EV_ENERGY] - energy_base == 1,
          $sformatf("strobe 2 toggled %0d times after search_enable was cleared, expected once for the pass in progress",
                    toggles[EV_ENERGY] - energy_base));

    // a BIST start sent in the frame after the stop comes before running falls
    start_search();
    stop_in_pass(commit, energy_base, pass_base);
    bist_base = toggles[EV_BIST];
    fork
      write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit) | CONTROL_BIST);
      begin
        repeat (48)
          @(posedge vif.spi_sck);
        bist_commit = vif.cycle;
        energy_after = toggles[EV_ENERGY] != energy_base;
      end
    join
    read_status(data);
    check(!data[STATUS_BIST_BUSY],
          $sformatf("BIST accepted at cycle %0d, %0d cycles after search_enable was cleared and %s strobe 2 of the pass in progress; bist_start must be ignored while running is 1",
                    bist_commit, bist_commit - commit, energy_after ? "after" : "before"));
    wait_cycles(8000);
    read_status(data);
    check(toggles[EV_BIST] == bist_base && !data[STATUS_BIST_DONE] && data[STATUS_RING_READY],
          $sformatf("after a BIST start sent before running fell: %0d BIST done strobes, STATUS 0x%08h, expected none and ring_ready kept",
                    toggles[EV_BIST] - bist_base, data));
    table_read(4, back);
    check(back == prediction_word(stored[1]),
          $sformatf("table word 4 reads 0x%016h after a BIST start sent before running fell, expected 0x%016h",
                    back, prediction_word(stored[1])));
  endtask

  // Strobe 4 comes about 50 cycles into the pass after the confirm pass, so a stop after it
  // would keep running at 1 until after the update. The stop is therefore committed late in
  // the confirm pass itself, and running falls with that pass's energies just before strobe 4.
  task check_bist_during_update();
    bit [31:0] data;
    bit [31:0] block_word;
    bit [31:0] found;
    bit [63:0] record;
    bit [63:0] back;
    clock_regs_t regs;
    clock_regs_t after;
    clock_state_t model_state;
    channel_t entry;
    longint prior_block;
    longint after_block;
    longint lead;
    longint confirm_pass;
    longint stop_commit;
    longint bist_commit;
    longint pass_base;
    longint peak_base;
    longint update_base;
    longint bist_base;
    bit in_update;
    bit seen;
    int channel;

    // channel 2 alone, confirmed on noise at threshold 0
    channel = 2;
    read_status(data);
    prior_block = (longint'(data[31:16]) - 1) & 16'hffff;
    regs = blank_clock();
    regs.bias = 20 * 256 + 40;
    regs.drift = -(3 * 256);
    regs.p11 = 400;
    regs.p12 = 30;
    regs.p22 = 100;
    write_clock(regs, prior_block, 3, 2);
    for (int ch = 0; ch < 4; ch++) begin
      entry = loaded[ch];
      entry.enable = ch == channel;
      entry.block = int'(prior_block);
      load_channel(ch, entry);
    end
    write_reg(REG_THRESHOLD, 32'h0);
    dwell_n = 1;
    lane_limit = 0;
    start_search();

    // a candidate from slot 94 or 95 is written after the dwell start and confirms a dwell later
    wait_event(EV_STEP, 2 * STEP_CYCLES, seen);
    wait_cycles(PASS_CYCLES + 100);
    if (stamp[EV_CANDIDATE] > stamp[EV_STEP])
      wait_event(EV_STEP, STEP_CYCLES, seen);
    if (!seen) begin
      fail("BIST during an update: no dwell start after the first dwell");
      stop_search();
      return;
    end
    confirm_pass = stamp[EV_STEP] + (channel + 1) * PASS_CYCLES;

    // stop committed 150 cycles before the next pass would start
    lead = longint'(96.0 * SPI_HALF / period_ns);
    wait_cycles(confirm_pass + PASS_CYCLES - 150 - lead - vif.cycle);
    pass_watch = 1'b0;
    pass_base = toggles[EV_PASS];
    peak_base = toggles[EV_PEAK];
    update_base = toggles[EV_UPDATE];
    bist_base = toggles[EV_BIST];
    check(stamp[EV_PASS] == confirm_pass,
          $sformatf("scenario: the pass in progress started at cycle %0d, the confirm pass of channel %0d at %0d",
                    stamp[EV_PASS], channel, confirm_pass));
    stop_commit = vif.cycle + lead;
    write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit));

    // STATUS is read after the start, because from a read request to the commit of the next
    // write takes about 1,040 cycles, longer than the update
    fork
      write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit) | CONTROL_BIST);
      begin
        repeat (48)
          @(posedge vif.spi_sck);
        bist_commit = vif.cycle;
        in_update = toggles[EV_PEAK] == peak_base + 1 && toggles[EV_UPDATE] == update_base;
      end
    join
    read_status(data);
    check(in_update && toggles[EV_PASS] == pass_base,
          $sformatf("scenario: BIST start committed at cycle %0d, strobe 4 at %0d, %0d passes after the stop at %0d, expected it between strobes 4 and 5 with no pass",
                    bist_commit, toggles[EV_PEAK] != peak_base ? stamp[EV_PEAK] : -1, toggles[EV_PASS] - pass_base, stop_commit));
    check(!data[STATUS_RUNNING] && data[STATUS_UPDATE_BUSY],
          $sformatf("scenario: STATUS 0x%08h right after the BIST start, expected running 0 and update_busy 1", data));
    check(!data[STATUS_BIST_BUSY],
          $sformatf("BIST accepted at cycle %0d, %0d cycles after strobe 4, with running 0 and a clock update in progress (STATUS 0x%08h); bist_start must be ignored while update_busy is 1",
                    bist_commit, bist_commit - stamp[EV_PEAK], data));

    // the update completes on its own SRAM data
    while (toggles[EV_UPDATE] == update_base && vif.cycle < stamp[EV_PEAK] + UPDATE_LIMIT)
      @(posedge vif.clk_core);
    check(toggles[EV_UPDATE] != update_base,
          $sformatf("no clock update done within %0d cycles of strobe 4 at cycle %0d", UPDATE_LIMIT, stamp[EV_PEAK]));
    read_clock(after, after_block);
    read_reg(REG_FOUND, found);
    table_read(4 * channel + 2, record);
    read_reg(REG_TABLE + 8'(2 * (4 * channel + 3)), block_word);
    table_read(4 * channel, back);
    read_status(data);
    check(toggles[EV_BIST] == bist_base && !data[STATUS_BIST_BUSY] && !data[STATUS_BIST_DONE],
          $sformatf("after a BIST start during an update: %0d BIST done strobes, STATUS 0x%08h, expected none",
                    toggles[EV_BIST] - bist_base, data));
    check(found[channel] && block_word[16] && longint'(block_word[15:0]) == after_block && back == prediction_word(stored[channel]),
          $sformatf("after a BIST start during an update: FOUND 0x%04h, peak record 0x%016h block word 0x%08h, CLK_BLOCK %0d, prediction 0x%016h (expected 0x%016h)",
                    found[15:0], record, block_word, after_block, back, prediction_word(stored[channel])));
    model_state = kalman_update(clock_from_regs(regs, int'(prior_block)), real'(noise_bias), real'(noise_drift), stored[channel],
                                int'(record[15:0]), signed16(longint'(record[31:16])), int'(block_word[15:0]));
    check(abs_real(real'(after.bias) / 256.0 - model_state.bias) <= 1.0
          && abs_real(real'(after.drift) / 256.0 - model_state.drift) <= 1.0
          && abs_real(real'(after.p11) - model_state.p11) <= 0.01 * abs_real(model_state.p11) + 1.0
          && abs_real(real'(after.p12) - model_state.p12) <= 0.01 * abs_real(model_state.p12) + 1.0
          && abs_real(real'(after.p22) - model_state.p22) <= 0.01 * abs_real(model_state.p22) + 1.0,
          $sformatf("update after a BIST start during it: bias %.3f drift %.3f P %0d %0d %0d, model from the peak record read back %.3f %.3f %.1f %.1f %.1f",
                    real'(after.bias) / 256.0, real'(after.drift) / 256.0, after.p11, after.p12, after.p22,
                    model_state.bias, model_state.drift, model_state.p11, model_state.p12, model_state.p22));

    // accepted once update_busy has fallen
    if (toggles[EV_BIST] == bist_base && data[STATUS_BIST_BUSY])
      wait_event(EV_BIST, 200000, seen);
    bist_base = toggles[EV_BIST];
    write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit) | CONTROL_BIST);
    read_status(data);
    check(data[STATUS_BIST_BUSY] && !data[STATUS_UPDATE_BUSY],
          $sformatf("BIST start after the update not accepted, STATUS 0x%08h", data));
    wait_event(EV_BIST, 200000, seen);
    check(seen && toggles[EV_BIST] - bist_base == 1,
          $sformatf("%0d BIST done strobes after a start with update_busy 0", toggles[EV_BIST] - bist_base));
    write_reg(REG_FOUND, 32'h0000_ffff);
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
  endtask

  // memory BIST
  task run_bist();
    bit [31:0] data;
    bit [7:0] status;
    bit [63:0] back;
    channel_t entry;
    longint base;
    bit seen;
    bit ready;

    satellites.delete();
    stream = make_stream(64'd606);
    power_up(1.5);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      entry = blank_channel();
      entry.enable = ch < 4;
      entry.prn = ch + 1;
      entry.code = 1000 * ch + 5;
      entry.doppler = 10 * ch;
      entry.a = 300;
      entry.c = 300;
      load_channel(ch, entry);
    end
    wait_ring_ready(STEP_CYCLES, ready);
    set_sample_ratio(6.0);

    // refused while the search runs, which is then stopped in the middle of its walk so that
    // the lanes hold cells loaded for the next slot
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
    dwell_n = 1;
    lane_limit = 0;
    start_search();
    wait_cycles(3 * PASS_CYCLES);
    base = toggles[EV_BIST];
    write_reg(REG_CONTROL, control_word(1'b1, 1, 0) | CONTROL_BIST);
    read_status(data);
    check(!data[STATUS_BIST_BUSY], "BIST accepted while the search runs");
    wait_cycles(8000);
    check(toggles[EV_BIST] == base, "BIST ran while the search runs");
    read_status(data);
    check(!data[STATUS_BIST_DONE] && data[STATUS_RING_READY], $sformatf("STATUS 0x%08h after a refused BIST", data));
    table_read(4, back);
    check(back == prediction_word(stored[1]), "table changed by a refused BIST");
    stop_search();
    check_running_after_stop();
    check_bist_during_update();

    // BIST at eight phases of the buffer write
    for (int phase = 0; phase < 8; phase++) begin
      longint target;
      target = sample_edges + 16 + (2 * phase - (sample_edges % 16) + 16) % 16;
      wait_sample_edge(target);
      base = toggles[EV_BIST];
      write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_BIST);
      read_status(data);
      check(data[STATUS_BIST_BUSY], $sformatf("BIST not busy after its start, phase %0d", phase));
      if (phase == 0) begin
        // table and energy access during BIST
        spi_read(REG_TABLE + 8'd9, data, status);
        check(status == 8'h80 && data == 0, $sformatf("table read during BIST: status 0x%02h data 0x%08h", status, data));
        write_reg(REG_TABLE + 8'd8, 32'h1111_2222);
        write_reg(REG_TABLE + 8'd9, 32'h3333_4444);
        write_reg(REG_ENERGY_INDEX, 32'd5);
        read_reg(REG_ENERGY_DATA, data);
        check(data == 0, $sformatf("ENERGY_DATA read during BIST returned 0x%08h", data));
      end
      wait_event(EV_BIST, 200000, seen);
      check(seen, $sformatf("no BIST done strobe, phase %0d", phase));
      check(toggles[EV_BIST] - base == 1, $sformatf("%0d BIST done strobes, phase %0d", toggles[EV_BIST] - base, phase));
      wait_cycles(8);
      read_status(data);
      check(!data[STATUS_BIST_BUSY] && data[STATUS_BIST_DONE] && data[STATUS_BIST_PASS],
            $sformatf("STATUS 0x%08h after BIST, phase %0d", data, phase));
      if (phase == 0)
        check(!data[STATUS_RING_READY], "ring still ready after BIST");
      expect_reg(REG_BIST_RESULT, 32'hffff_ffff, 32'h0, $sformatf("BIST_RESULT, phase %0d", phase));
    end

    // table empty afterwards
    foreach (loaded[ch])
      if (ch % 5 == 0)
        for (int word = 0; word < 4; word++) begin
          table_read(4 * ch + word, back);
          check(back == 0, $sformatf("table word %0d is 0x%016h after BIST", 4 * ch + word, back));
        end

    // search without reload
    set_sample_ratio(1.5);
    wait_ring_ready(STEP_CYCLES, ready);
    set_sample_ratio(6.0);
    write_reg(REG_THRESHOLD, 32'h0);
    base = toggles[EV_CANDIDATE];
    start_search();
    wait_cycles(10 * PASS_CYCLES);
    read_reg(REG_FLAGS, data);
    check(data == 0, $sformatf("FLAGS 0x%08h in a search after BIST", data));
    stop_search();
    for (int index = 0; index < 10 * LANES; index += 37) begin
      longint value;
      read_energy(index, value);
      check(value == 0, $sformatf("energy %0d of cell %0d after a search without reload", value, index));
    end
    check(toggles[EV_CANDIDATE] == base, "candidate recorded in a search without reload");
    expect_reg(REG_FOUND, 32'hffff_ffff, 32'h0, "FOUND after a search without reload");
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
  endtask

  // Detections in the walk cells of slots 94 and 95 of a dwell's final step are tested after the
  // next dwell has started, and must still give the candidate that confirms at that dwell start.
  // One channel with lane_limit 1 puts walk cell k in slot k. Its cells i = 2 to 5 of row j = -2
  // in shell 7 are walk cells 92 to 95, so a satellite on cell 94 has its code neighbour, a
  // weaker detection, in slot 93.
  task check_late_candidates(satellite_t sat);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (loaded[ch].enable)
        load_channel(ch, blank_channel());
    check_late_candidate(sat, 94, 1'b0);
    check_late_candidate(sat, 95, 1'b1);
  endtask

  task check_late_candidate(satellite_t sat, int late_slot, bit alone);
    channel_t entry;
    channel_t trial [CHANNELS];
    cell_t walk [$];
    cell_t late;
    bit [15:0] degenerate;
    bit [31:0] flags;
    bit [31:0] found;
    bit [63:0] record;
    longint late_energy;
    longint other_energy;
    longint reference;
    longint energy_base;
    longint candidate_base;
    longint peak_base;
    longint limit;
    bit earlier;
    bit seen;

    write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_SOFT_RESET);
    reference = expected_reference();
    write_clock(blank_clock(), reference - 1, 0, 0);

    // walk offsets do not depend on the centre, which is then moved onto the satellite
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = sat.prn;
    entry.block = int'(reference - 1);
    entry.a = 2100;
    entry.c = 144;
    foreach (trial[ch])
      trial[ch] = blank_channel();
    trial[0] = entry;
    walker.build_walk(trial, clock_regs, '0, int'(reference), walk, degenerate);
    entry.code = code_wrap(longint'($floor(chip_frame_code(sat.code) + 0.5)) - walk[late_slot].dt);
    entry.doppler = int'(sat.doppler_hz / 31.25) - walk[late_slot].df;
    load_channel(0, entry);

    reference = expected_reference();
    walker.build_walk(stored, clock_regs, '0, int'(reference), walk, degenerate);
    late = walk[late_slot];
    late_energy = lanes.cell_energy(sat.prn, late.code, late.doppler);
    other_energy = 0;
    earlier = 1'b0;
    for (int s = 0; s < SLOTS && s < walk.size(); s++)
      if (s != late_slot) begin
        longint energy;
        energy = lanes.cell_energy(sat.prn, walk[s].code, walk[s].doppler);
        other_energy = (energy > other_energy) ? energy : other_energy;
        earlier |= s < late_slot && energy >= SEARCH_THRESHOLD;
      end

    // alone, the threshold lies halfway between the late cell and the strongest other one
    configure_common(alone ? (late_energy + other_energy) / 2 : SEARCH_THRESHOLD, 16'h0001);
    dwell_n = 1;
    lane_limit = 1;
    predict_first_dwell(int'(reference));
    check(expected_candidates == 16'h0001 && expected_slot[0] == late_slot && late_energy > other_energy &&
          (alone || earlier),
          $sformatf("scenario: model candidate in slot %0d, expected slot %0d (late cell %0d, strongest other %0d, weaker detection before it %0b)",
                    expected_slot[0], late_slot, late_energy, other_energy, earlier));

    // The late windows follow the pass start of slot 95, which starts the next dwell. RECORD is
    // read once the late candidate is written, or 600 cycles after its window without one.
    peak_base = toggles[EV_PEAK];
    start_search();
    wait_event(EV_STEP, STEP_CYCLES + 4 * PASS_CYCLES, seen);
    energy_base = toggles[EV_ENERGY];
    candidate_base = toggles[EV_CANDIDATE];
    limit = vif.cycle + 3 * PASS_CYCLES;
    while (toggles[EV_ENERGY] - energy_base < late_slot - 93 && vif.cycle < limit)
      @(posedge vif.clk_core);
    limit = vif.cycle + PASS_CYCLES / 2;
    while (toggles[EV_CANDIDATE] == candidate_base && vif.cycle < limit)
      @(posedge vif.clk_core);
    table_read(2, record);
    read_reg(REG_FLAGS, flags);
    read_reg(REG_FOUND, found);
    check(record[15:0] == 16'(late.code) && signed16(longint'(record[31:16])) == late.doppler &&
          longint'(record[63:32]) == late_energy,
          $sformatf("the strongest detection of the final step is the candidate: after the dwell channel 0 RECORD holds code %0d Doppler %0d energy %0d, expected slot %0d lane 0 (code %0d, Doppler %0d, energy %0d)",
                    record[15:0], signed16(longint'(record[31:16])), record[63:32], late_slot, late.code, late.doppler,
                    late_energy));
    check(flags[16] || found[0],
          $sformatf("a channel with a candidate confirms at the next dwell start: with its candidate in slot %0d, channel 0 is neither confirming nor found after it (FLAGS 0x%08h, FOUND 0x%04h)",
                    late_slot, flags, found[15:0]));

    // a candidate of slot 94 is confirmed on the same cell, which is the strongest of its group
    if (!alone) begin
      limit = vif.cycle + STEP_CYCLES + 4 * PASS_CYCLES;
      while (toggles[EV_PEAK] == peak_base && vif.cycle < limit)
        @(posedge vif.clk_core);
      table_read(2, record);
      read_reg(REG_FOUND, found);
      check(found[0] && record[15:0] == 16'(late.code) && signed16(longint'(record[31:16])) == late.doppler,
            $sformatf("channel 0 with its candidate in slot %0d: FOUND 0x%04h, peak code %0d Doppler %0d, expected code %0d Doppler %0d",
                      late_slot, found[15:0], record[15:0], signed16(longint'(record[31:16])), late.code, late.doppler));
    end
    stop_search();
    lane_limit = 0;
  endtask

  // A confirm lane that joins its group after a covariance write sums only its own steps. Channel
  // 0 with a = c = 1 keeps the candidate alone in lane 4, and the first counted step writes 0 to
  // the lanes around it over the walk sums of the dwell before. Widened to a = c = 400 after that
  // step, the group takes all nine lanes in the second, where the joined lanes add to 0.
  task check_joined_neighbours(satellite_t sat);
    channel_t entry;
    cell_t group [$];
    bit [31:0] flags;
    bit [31:0] found;
    bit [63:0] record;
    longint reference;
    longint step_base;
    longint energy_base;
    longint limit;
    longint peak_energy;
    bit seen;

    write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_SOFT_RESET);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (loaded[ch].enable)
        load_channel(ch, blank_channel());
    reference = expected_reference();
    write_clock(blank_clock(), reference - 1, 0, 0);
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = sat.prn;
    entry.block = int'(reference - 1);
    entry.code = code_wrap(longint'($floor(chip_frame_code(sat.code) + 0.5)));
    entry.doppler = int'(sat.doppler_hz / 31.25);
    entry.a = 1;
    entry.c = 1;
    load_channel(0, entry);
    entry.prn = 3;
    entry.code = code_wrap(entry.code + 5000);
    entry.doppler = 20;
    entry.a = 256;
    entry.c = 256;
    load_channel(1, entry);
    configure_common(2 * SEARCH_THRESHOLD, 16'h0001);
    dwell_n = 2;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));
    check(expected_candidates == 16'h0001 && expected_slot[0] == 0 && first_dwell[0][LANES - 1].valid,
          $sformatf("scenario: model candidates 0x%04h, channel 0 candidate in slot %0d, slot 0 full %0b",
                    expected_candidates, expected_slot[0], first_dwell[0][LANES - 1].valid));

    // the first counted step runs in slot 0 after the pass of slot 95 that starts the second dwell
    step_base = toggles[EV_STEP];
    start_search();
    limit = vif.cycle + 3 * STEP_CYCLES;
    while (toggles[EV_STEP] - step_base < dwell_n && vif.cycle < limit)
      @(posedge vif.clk_core);
    energy_base = toggles[EV_ENERGY];
    while (toggles[EV_ENERGY] - energy_base < 3 && vif.cycle < limit)
      @(posedge vif.clk_core);
    read_reg(REG_FLAGS, flags);
    check(flags[16], $sformatf("scenario: channel 0 not confirming in the second dwell (FLAGS 0x%08h)", flags));
    walker.build_confirm(stored[0], first_regs, first_reference, 0, expected_code[0], expected_doppler[0], group);
    check(group.size() == 1 && group[0].i == 0 && group[0].j == 0,
          $sformatf("scenario: %0d lanes in the narrow group, expected the candidate alone", group.size()));

    // lanes left out of the first counted step
    for (int lane = 0; lane < GROUP_LANES; lane++)
      if (lane != GROUP_LANES / 2) begin
        longint value;
        read_energy(lane, value);
        check(value == 0, $sformatf("channel 0 confirm lane %0d, left out of the first counted step, holds %0d, expected 0",
                                    lane, value));
      end
    loaded[0].a = 400;
    loaded[0].c = 400;
    stored[0].a = 400;
    stored[0].c = 400;
    table_write(1, covariance_word(loaded[0]));
    wait_event(EV_PEAK, STEP_CYCLES + 4 * PASS_CYCLES, seen);
    stop_search();
    read_reg(REG_FOUND, found);
    check(seen && found[0], $sformatf("channel 0 not confirmed in the second dwell (FOUND 0x%04h)", found[15:0]));

    walker.build_confirm(stored[0], first_regs, first_reference, 0, expected_code[0], expected_doppler[0], group);
    check(group.size() == GROUP_LANES, $sformatf("scenario: %0d lanes in the widened group, expected %0d", group.size(), GROUP_LANES));
    foreach (group[n]) begin
      int lane;
      longint value;
      longint model_value;
      string role;
      string steps;
      lane = 3 * (group[n].j + 1) + group[n].i + 1;
      model_value = lanes.cell_energy(sat.prn, group[n].code, group[n].doppler);
      role = "joined at the second counted step";
      steps = "that step alone";
      if (lane == GROUP_LANES / 2) begin
        model_value = steps_energy(model_value);
        role = "the candidate";
        steps = "both counted steps";
      end
      read_energy(lane, value);
      check(value == model_value,
            $sformatf("a confirm lane sums only the steps of the cell it holds: channel 0 lane %0d (code %0d, Doppler %0d), %s, sums to %0d, expected %0d from %s",
                      lane, group[n].code, group[n].doppler, role, value, model_value, steps));
    end
    table_read(2, record);
    peak_energy = steps_energy(lanes.cell_energy(sat.prn, expected_code[0], expected_doppler[0]));
    check(record[15:0] == 16'(expected_code[0]) && signed16(longint'(record[31:16])) == expected_doppler[0] &&
          longint'(record[63:32]) == peak_energy,
          $sformatf("the confirmed peak is the strongest group cell: channel 0 peak code %0d Doppler %0d energy %0d, expected the candidate cell (code %0d, Doppler %0d, energy %0d)",
                    record[15:0], signed16(longint'(record[31:16])), record[63:32], expected_code[0], expected_doppler[0],
                    peak_energy));
    dwell_n = 1;
  endtask

  // a confirm group whose Doppler step changes between its two counted steps. channel 0 with
  // a = c = 400 and b = 0 counts its first step at h = 16, then b = 300 gives h = 4. the lanes
  // of the rows at -h and +h then hold new cells and must write the second step, while the
  // candidate row adds it to the first. only the first lane of a row sees its own Doppler
  // change, so lanes 1, 2, 7 and 8 rely on the row being marked as moved.
  task check_moved_neighbours(satellite_t sat);
    channel_t entry;
    cell_t group [$];
    bit [31:0] flags;
    bit [31:0] found;
    bit [63:0] record;
    longint reference;
    longint step_base;
    longint energy_base;
    longint limit;
    longint best;
    int best_cell;
    bit seen;

    write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_SOFT_RESET);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (loaded[ch].enable)
        load_channel(ch, blank_channel());
    reference = expected_reference();
    write_clock(blank_clock(), reference - 1, 0, 0);
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = sat.prn;
    entry.block = int'(reference - 1);
    entry.code = code_wrap(longint'($floor(chip_frame_code(sat.code) + 0.5)));
    entry.doppler = int'(sat.doppler_hz / 31.25);
    entry.a = 400;
    entry.c = 400;
    load_channel(0, entry);
    configure_common(2 * SEARCH_THRESHOLD, 16'h0001);
    dwell_n = 2;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));
    check(expected_candidates == 16'h0001,
          $sformatf("scenario: model candidates 0x%04h, expected channel 0 alone", expected_candidates));

    // first counted step at h = 16
    step_base = toggles[EV_STEP];
    start_search();
    limit = vif.cycle + 3 * STEP_CYCLES;
    while (toggles[EV_STEP] - step_base < dwell_n && vif.cycle < limit)
      @(posedge vif.clk_core);
    energy_base = toggles[EV_ENERGY];
    while (toggles[EV_ENERGY] - energy_base < 3 && vif.cycle < limit)
      @(posedge vif.clk_core);
    read_reg(REG_FLAGS, flags);
    check(flags[16], $sformatf("scenario: channel 0 not confirming in the second dwell (FLAGS 0x%08h)", flags));
    walker.build_confirm(stored[0], first_regs, first_reference, 0, expected_code[0], expected_doppler[0], group);
    check(group.size() == GROUP_LANES,
          $sformatf("scenario: %0d lanes in the group at h = 16, expected %0d", group.size(), GROUP_LANES));
    foreach (group[n]) begin
      int lane;
      longint value;
      longint model_value;
      lane = 3 * (group[n].j + 1) + group[n].i + 1;
      model_value = lanes.cell_energy(sat.prn, group[n].code, group[n].doppler);
      read_energy(lane, value);
      check(value == model_value && value > 0,
            $sformatf("scenario: channel 0 lane %0d (code %0d, Doppler %0d) holds %0d after the first counted step, expected %0d and above 0",
                      lane, group[n].code, group[n].doppler, value, model_value));
    end

    // h = 4 from the second counted step
    loaded[0].b = 300;
    stored[0].b = 300;
    table_write(1, covariance_word(loaded[0]));
    wait_event(EV_PEAK, STEP_CYCLES + 4 * PASS_CYCLES, seen);
    stop_search();
    read_reg(REG_FOUND, found);
    check(seen && found[0], $sformatf("channel 0 not confirmed in the second dwell (FOUND 0x%04h)", found[15:0]));

    walker.build_confirm(stored[0], first_regs, first_reference, 0, expected_code[0], expected_doppler[0], group);
    check(group.size() == GROUP_LANES && doppler_step(stored[0].b, stored[0].c) == 4,
          $sformatf("scenario: %0d lanes in the group at h = %0d, expected %0d at h = 4",
                    group.size(), doppler_step(stored[0].b, stored[0].c), GROUP_LANES));
    best = -1;
    best_cell = 0;
    foreach (group[n]) begin
      int lane;
      longint value;
      longint model_value;
      string role;
      lane = 3 * (group[n].j + 1) + group[n].i + 1;
      model_value = lanes.cell_energy(sat.prn, group[n].code, group[n].doppler);
      case (group[n].j)
        -1: role = "in the row at -h, moved for the second step, expected that step alone";
        1: role = "in the row at +h, moved for the second step, expected that step alone";
        default: begin
          model_value = steps_energy(model_value);
          role = "in the candidate row, expected both counted steps";
        end
      endcase
      if (model_value >= threshold && model_value > best) begin
        best = model_value;
        best_cell = n;
      end
      read_energy(lane, value);
      check(value == model_value,
            $sformatf("a confirm lane sums only the steps of the cell it holds: channel 0 lane %0d (code %0d, Doppler %0d), %s, sums to %0d, expected %0d",
                      lane, group[n].code, group[n].doppler, role, value, model_value));
    end
    table_read(2, record);
    check(best >= 0 && record[15:0] == 16'(group[best_cell].code) &&
          signed16(longint'(record[31:16])) == group[best_cell].doppler && longint'(record[63:32]) == best,
          $sformatf("the confirmed peak is the strongest group cell after the move: channel 0 peak code %0d Doppler %0d energy %0d, expected code %0d Doppler %0d energy %0d",
                    record[15:0], signed16(longint'(record[31:16])), record[63:32], group[best_cell].code,
                    group[best_cell].doppler, best));
    dwell_n = 1;
  endtask

  // walk order and ellipse limits
  task run_ellipse();
    satellite_t sat;
    clock_regs_t regs;
    channel_t entry;
    cell_t walk [$];
    cell_t slots [SLOTS][LANES];
    bit [15:0] degenerate;
    longint reference;
    int last_slot;
    int cells;
    bit ready;
    bit seen;
    longint value;
    longint pass_base;
    longint idle_before [$];
    int idle_index [$];
    bit [31:0] data;
    real truth;

    satellites.delete();
    sat.prn = 14;
    sat.code = 9100.0;
    sat.doppler_hz = 31.25 * 40.0;
    sat.phase = 0.4;
    sat.amplitude = 0.15;
    satellites.push_back(sat);
    satellites.push_back(thin_satellite());
    stream = make_stream(64'd707);

    power_up(1.5);
    unload_all();
    wait_ring_ready(STEP_CYCLES, ready);
    if (!ready)
      return;
    set_sample_ratio(6.0);
    calibrate();
    if (!aligned)
      return;

    reference = expected_reference();
    regs = blank_clock();
    regs.p11 = 32;
    regs.p12 = 8;
    regs.p22 = 4;
    write_clock(regs, reference - 1, 0, 0);
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
    truth = chip_frame_code(sat.code);

    // round, tilted, degenerate, disabled, stretched, clipped and confirming channels
    for (int ch = 0; ch < 8; ch++) begin
      entry = blank_channel();
      entry.enable = ch != 3;
      entry.prn = ch + 1;
      entry.block = int'(reference - 1);
      entry.code = 2000 * ch + 123;
      entry.doppler = 37 * ch - 100;
      case (ch)
        // Channel 0 leans against the others, so its lowest rows start left of the ellipse.
        // Its prediction is 600 blocks old and centred one cell above code 0, so the stale
        // propagation moves the centre, the walk wraps below code 0, and cells at code 0
        // wrap again when they are loaded.
        0: begin
          entry.a = 32;
          entry.b = -100;
          entry.c = 252;
          entry.block = int'(reference) - 600;
          entry.code = code_wrap(8 - prop(600, entry.doppler));
        end
        1: begin entry.a = 192; entry.b = 160; entry.c = 252; entry.doppler = -80; end
        2: begin entry.a = 68; entry.b = 92; entry.c = 96; end
        3: begin entry.a = 68; entry.b = 92; entry.c = 96; end
        4: begin entry.a = 68; entry.b = 142; entry.c = 96; end
        5: begin entry.a = 16; entry.b = -8; entry.c = 1020; entry.doppler = 20; end
        6: begin entry.a = 9184; entry.b = -8; entry.c = 12; entry.doppler = 60; end
        default: begin
          entry.prn = 14;
          entry.a = 32;
          entry.b = -8;
          entry.c = 12;
          entry.doppler = 40;
          entry.code = code_wrap(longint'($floor(truth + 0.5)) - 30);
        end
      endcase
      load_channel(ch, entry);
    end
    dwell_n = 1;
    lane_limit = 0;
    write_reg(REG_CONTROL, control_word(1'b0, dwell_n, lane_limit));

    // model walk of the first dwell
    reference = expected_reference();
    walker.build_walk(stored, clock_regs, '0, int'(reference), walk, degenerate);
    void'(walker.map_dwell(walk, 0, 0, '0, slots));
    cells = walk.size();
    last_slot = (cells + LANES - 1) / LANES - 1;
    $display("model: %0d cells in slots 0 to %0d, degenerate channels 0x%04h", cells, last_slot, degenerate);
    foreach (walk[n])
      check(walk[n].i >= -SEARCH_I && walk[n].i <= SEARCH_I && walk[n].df >= -SEARCH_DOPPLER && walk[n].df <= SEARCH_DOPPLER,
            "model walk leaves the search box");
    begin
      int wrapping;
      wrapping = 0;
      for (int n = 3 * LANES; n < walk.size(); n++)
        if (walk[n].channel == 0 && walk[n].code == 0 && walk[n].doppler < 0)
          wrapping++;
      check(wrapping > 0, "scenario: no cell of channel 0 at code 0 with a negative Doppler after slot 2");
    end

    // lanes the walk leaves idle keep their contents
    for (int index = (last_slot + 1) * LANES - 1; index >= 0 && index >= (last_slot + 1) * LANES - 4; index--)
      if (!slots[index / LANES][index % LANES].valid)
        idle_index.push_back(index);
    idle_index.push_back((last_slot + 1) * LANES);
    idle_index.push_back((last_slot + 1) * LANES + GROUP_LANES);
    idle_index.push_back(SLOTS * LANES - 1);
    foreach (idle_index[n]) begin
      read_energy(idle_index[n], value);
      idle_before.push_back(value);
    end

    // Start so that a block completes while slot 1 runs. Cells of the later slots are then
    // loaded one block after the reference, which at a negative Doppler moves them by -1.
    begin
      longint cycles_per_edge;
      longint end_edge;
      longint start_at;
      cycles_per_edge = vif.sample_half_fs / vif.core_half_fs;
      end_edge = longint'(alignment) + SAMPLES * (newest_block_at(sample_edges) + 2);
      start_at = vif.cycle + cycles_per_edge * (end_edge - sample_edges) - start_latency - 3 * PASS_CYCLES / 2;
      if (start_at < vif.cycle + 100)
        start_at += cycles_per_edge * SAMPLES;
      wait_cycles(start_at - vif.cycle);
    end
    reference = expected_reference();
    walker.build_walk(stored, clock_regs, '0, int'(reference), walk, degenerate);
    void'(walker.map_dwell(walk, 0, 0, '0, slots));

    pass_base = toggles[EV_PASS];
    pass_log_on = 1'b1;
    start_search();
    while (toggles[EV_PASS] - pass_base < last_slot + 2 && vif.cycle < release_cycle + 40 * STEP_CYCLES)
      @(posedge vif.clk_core);
    pass_log_on = 1'b0;
    begin
      bit doubtful;
      int block;
      block = (pass_edges.size() > 2) ? replayed_block(pass_edges[2], doubtful) : -1;
      check(block == int'(reference) + 1 && !doubtful,
            $sformatf("scenario: slot 2 replayed block %0d, expected the block after the reference %0d", block, reference));
    end
    wait_cycles(200);
    read_reg(REG_FLAGS, data);
    check(data[15:0] == degenerate, $sformatf("FLAGS degenerate channels 0x%04h, model 0x%04h", data[15:0], degenerate));
    stop_search();

    for (int s = 0; s <= last_slot; s++)
      for (int l = 0; l < LANES; l++) begin
        longint model_value;
        cell_t cell_entry;
        cell_entry = slots[s][l];
        if (!cell_entry.valid)
          continue;
        read_energy(s * LANES + l, value);
        if (!energy_matches(stored[cell_entry.channel], clock_regs, int'(reference), cell_entry, value, model_value))
          fail($sformatf("slot %0d lane %0d: energy %0d, model %0d for channel %0d cell (%0d, %0d) of shell %0d",
                         s, l, value, model_value, cell_entry.channel, cell_entry.i, cell_entry.j, cell_entry.shell));
      end
    foreach (idle_index[n]) begin
      read_energy(idle_index[n], value);
      check(value == idle_before[n], $sformatf("idle cell %0d changed from %0d to %0d", idle_index[n], idle_before[n], value));
    end

    // Channel 7 confirms at the edge of its ellipse. Lanes of cells beyond it stay idle, and the
    // counted confirm step writes 0 over the walk energies of the first dwell.
    begin
      cell_t group [$];
      longint group_energy [GROUP_LANES];
      bit [GROUP_LANES-1:0] kept;
      longint best;
      int best_code;
      int candidate_code;
      bit [63:0] record;
      bit [63:0] block_word;
      int confirm_reference;
      kept = '0;
      candidate_code = code_wrap(longint'(stored[7].code) + 24);
      walker.build_confirm(stored[7], clock_regs, int'(reference), 7, candidate_code, stored[7].doppler, group);
      best = -1;
      best_code = 0;
      foreach (group[n]) begin
        int lane;
        lane = 3 * (group[n].j + 1) + group[n].i + 1;
        kept[lane] = 1'b1;
        group_energy[lane] = lanes.cell_energy(14, group[n].code, group[n].doppler);
        if (group_energy[lane] > best) begin
          best = group_energy[lane];
          best_code = group[n].code;
        end
      end
      check(lanes.cell_energy(14, code_wrap(candidate_code + 8), stored[7].doppler) > best,
            "scenario: the cell beyond the ellipse is not the strongest of the neighbourhood");
      $display("model: confirm group of channel 7 keeps %0d of 9 cells", group.size());

      configure_common(SEARCH_THRESHOLD, 16'h0080);
      start_search();
      wait_event(EV_PEAK, 4 * STEP_CYCLES, seen);
      confirm_reference = int'(expected_reference());
      stop_search();
      check(seen, "channel 7 never confirmed");
      if (!seen)
        return;
      table_read(4 * 7 + 2, record);
      table_read(4 * 7 + 3, block_word);
      check(block_word[16] && record[15:0] == 16'(best_code) && record[63:32] == 32'(best),
            $sformatf("channel 7 peak code %0d energy %0d, model code %0d energy %0d", record[15:0], record[63:32], best_code, best));

      // With N = 1 the peak follows one counted step, whose dwell reference lies between the
      // first reference and the block at the peak. The group must be the same on every block
      // of that range, so that each lane outside it was left out of the counted step.
      for (int block = int'(reference) + 1; block <= confirm_reference; block++) begin
        cell_t later [$];
        bit [GROUP_LANES-1:0] members;
        walker.build_confirm(stored[7], clock_regs, block, 7, candidate_code, stored[7].doppler, later);
        members = '0;
        foreach (later[n])
          members[3 * (later[n].j + 1) + later[n].i + 1] = 1'b1;
        check(members == kept,
              $sformatf("scenario: channel 7 confirm group lanes 0x%03h on block %0d, 0x%03h on block %0d",
                        kept, reference, members, block));
      end
      $display("model: confirm group of channel 7 on lanes 0x%03h for blocks %0d to %0d", kept, reference, confirm_reference);

      for (int l = 0; l < GROUP_LANES; l++) begin
        longint model_value;
        read_energy(7 * LANES + l, value);
        if (kept[l])
          check(value == group_energy[l], $sformatf("confirm lane %0d: energy %0d, model %0d", l, value, group_energy[l]));
        else if (value != 0) begin
          string origin;
          origin = "";
          if (slots[7][l].valid && energy_matches(stored[slots[7][l].channel], clock_regs, int'(reference), slots[7][l], value, model_value))
            origin = " (the walk energy of the first dwell)";
          fail($sformatf("confirm lane %0d, outside the ellipse, holds %0d after the counted confirm step, expected 0%s", l, value, origin));
        end
      end
      read_reg(REG_FOUND, data);
      check(data[15:0] == 16'h0080, $sformatf("FOUND 0x%04h, expected channel 7 only", data[15:0]));

      // the restarted walk of the confirm step fills the lanes of slot 7 above the group
      walker.build_walk(stored, clock_regs, 16'h0080, confirm_reference, walk, degenerate);
      void'(walker.map_dwell(walk, 0, 0, 16'h0080, slots));
      for (int l = GROUP_LANES; l < LANES; l++) begin
        longint model_value;
        if (!slots[7][l].valid) begin
          fail($sformatf("scenario: the restarted walk leaves slot 7 lane %0d idle beside the confirm group", l));
          continue;
        end
        read_energy(7 * LANES + l, value);
        if (!energy_matches(stored[slots[7][l].channel], clock_regs, confirm_reference, slots[7][l], value, model_value))
          fail($sformatf("slot 7 lane %0d beside the confirm group: energy %0d, model %0d for channel %0d cell (%0d, %0d)",
                         l, value, model_value, slots[7][l].channel, slots[7][l].i, slots[7][l].j));
      end
    end

    check_thin_ellipse();
    check_late_candidates(sat);
    check_joined_neighbours(sat);
    check_moved_neighbours(sat);
    check_passes_on_time();
    check_clock_bands();
    check_shells_after_write();
    check_shells_across_steps();
  endtask

  // Passes start every 1,200 cycles, also while the walk sets up a narrow channel at each shell
  // visit or walks the inner rows of a thin tilted channel again. Late passes of such walks come
  // in the first slots of a dwell, so the first twelve passes of the search are watched.
  localparam int ON_TIME_PASSES = 12;

  // channel, code, Doppler, PRN, a, b, c of 15 narrow channels
  localparam int NARROW_SET [15][7] = '{
    '{0, 10923, 121, 29, 14, -30, 246},
    '{1, 730, 55, 9, 5, 42, 365},
    '{3, 13829, 96, 11, 10, 1, 5},
    '{4, 2452, -103, 7, 9, 47, 360},
    '{5, 5712, 61, 27, 10, -38, 386},
    '{6, 11058, -26, 30, 16, -14, 68},
    '{7, 7486, -38, 29, 4, -4, 46},
    '{8, 3955, 108, 18, 9, 18, 307},
    '{9, 2195, -61, 20, 17, -7, 3},
    '{10, 82, 118, 3, 12, -3, 58},
    '{11, 15450, -71, 12, 5, 5, 46},
    '{12, 14010, -119, 10, 26, 5, 182},
    '{13, 520, 94, 20, 27, -52, 377},
    '{14, 7340, 47, 11, 7, -16, 50},
    '{15, 8550, -69, 8, 10, -31, 194}
  };

  task watch_pass_starts(string label, int passes);
    longint saved_min;
    longint saved_max;
    longint saved_intervals;
    longint saved_gaps;
    longint base;
    longint limit;

    saved_min = pass_min;
    saved_max = pass_max;
    saved_intervals = pass_intervals;
    saved_gaps = pass_gaps;
    pass_min = 0;
    pass_max = 0;
    pass_intervals = 0;
    pass_gaps = 0;
    configure_common(32'hffff_ffff, '0);
    dwell_n = 1;
    lane_limit = 0;
    start_search();
    base = toggles[EV_PASS];
    limit = vif.cycle + 6 * passes * PASS_CYCLES;
    while (toggles[EV_PASS] - base < passes && vif.cycle < limit)
      @(posedge vif.clk_core);
    stop_search();
    $display("%s: pass starts %0d to %0d cycles apart in slots 0 to %0d", label, pass_min, pass_max, passes - 1);
    check(pass_intervals == passes - 1 && pass_gaps == 0,
          $sformatf("passes start late: with %s, %0d of %0d intervals between the first %0d pass starts of the search exceed 1,200 cycles, the longest %0d cycles",
                    label, pass_gaps, pass_intervals, passes, pass_max));

    if (saved_intervals > 0 && (pass_intervals == 0 || saved_min < pass_min))
      pass_min = saved_min;
    if (saved_max > pass_max)
      pass_max = saved_max;
    pass_intervals += saved_intervals;
    pass_gaps += saved_gaps;
  endtask

  task check_passes_on_time();
    channel_t entry;

    write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_SOFT_RESET);
    clock_regs = blank_clock();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (loaded[ch].enable)
        load_channel(ch, blank_channel());
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = 7;
    entry.code = 5000;
    entry.doppler = 40;
    entry.block = int'(expected_reference() - 1);
    entry.a = 2701;
    entry.b = -415;
    entry.c = 64;
    load_channel(0, entry);
    watch_pass_starts("a thin tilted channel alone (a = 2,701, b = -415, c = 64)", ON_TIME_PASSES);

    foreach (NARROW_SET[n]) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.code = NARROW_SET[n][1];
      entry.doppler = NARROW_SET[n][2];
      entry.prn = NARROW_SET[n][3];
      entry.block = int'(expected_reference() - 1);
      entry.a = NARROW_SET[n][4];
      entry.b = NARROW_SET[n][5];
      entry.c = NARROW_SET[n][6];
      load_channel(NARROW_SET[n][0], entry);
    end
    watch_pass_starts("15 narrow channels (code standard deviations of 2.0 to 5.2 units)", ON_TIME_PASSES);
  endtask

  // A thin clock covariance (correlation 0.994) gives every channel D >= 2^22, so the walk
  // holds each shell to the row band that the shell before leaves. This channel has cells of
  // shell 3 only in rows +/-15 and of shell 7 only in rows +/-1, so both visits leap over the
  // inner rows. Walked row by row, these shells started two passes late, by up to 290 cycles.
  task check_clock_bands();
    clock_regs_t regs;
    channel_t entry;
    cell_t walk [$];
    cell_t slots [SLOTS][LANES];
    bit [15:0] degenerate;
    longint reference;
    longint value;
    int first_slot;
    int last_slot;
    int band_cells;
    int other_cells;

    write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_SOFT_RESET);
    clock_regs = blank_clock();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (loaded[ch].enable)
        load_channel(ch, blank_channel());

    reference = expected_reference();
    regs = blank_clock();
    regs.p11 = 1833;
    regs.p12 = 18592;
    regs.p22 = 190745;
    write_clock(regs, reference - 1, 0, 0);
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = 3;
    entry.block = int'(reference - 1);
    entry.code = 13851;
    entry.doppler = 888;
    entry.a = 365;
    entry.b = 0;
    entry.c = 136;
    load_channel(3, entry);

    reference = expected_reference();
    walker.build_walk(stored, clock_regs, '0, int'(reference), walk, degenerate);
    void'(walker.map_dwell(walk, 0, 0, '0, slots));
    last_slot = (walk.size() + LANES - 1) / LANES - 1;
    first_slot = last_slot;
    band_cells = 0;
    other_cells = 0;
    foreach (walk[n]) begin
      if (walk[n].shell >= 3 && n / LANES < first_slot)
        first_slot = n / LANES;
      if (walk[n].shell == 3 || walk[n].shell == 7) begin
        if ((walk[n].shell == 3) ? (walk[n].j == 15 || walk[n].j == -15) : (walk[n].j == 1 || walk[n].j == -1))
          band_cells++;
        else
          other_cells++;
      end
    end
    $display("model: clock band walk of %0d cells in slots 0 to %0d, shell 3 from slot %0d, %0d cells in shells 3 and 7",
             walk.size(), last_slot, first_slot, band_cells + other_cells);
    check(band_cells > 0 && other_cells == 0 && last_slot < SLOTS - 1,
          $sformatf("scenario: shells 3 and 7 hold %0d cells in rows +/-15 and +/-1 and %0d in other rows, the walk ends in slot %0d",
                    band_cells, other_cells, last_slot));

    watch_pass_starts("channel 3 with a thin clock covariance (P11 = 1,833, P12 = 18,592, P22 = 190,745)", last_slot + 2);

    // shells 0 to 2 are walked whole, and reading them too would add 3 ms to a run with a 25 ms watchdog
    for (int s = first_slot; s <= last_slot; s++)
      for (int l = 0; l < LANES; l++) begin
        longint model_value;
        if (!slots[s][l].valid)
          continue;
        read_energy(s * LANES + l, value);
        if (!energy_matches(stored[slots[s][l].channel], clock_regs, int'(reference), slots[s][l], value, model_value))
          fail($sformatf("clock band slot %0d lane %0d: energy %0d, model %0d for cell (%0d, %0d) of shell %0d",
                         s, l, value, model_value, slots[s][l].i, slots[s][l].j, slots[s][l].shell));
      end
  endtask

  // A step start within a dwell and a table write during the search must keep the empty shells
  // and row bands that the walk has found. Passes may still start late, but by no more than the
  // 2,869 cycles of the thin tilted channel with a = 2,694 before the walk's speed-ups.
  localparam int KEPT_SHELLS_LIMIT = 2869;

  // clock registers bias, drift, P11, P12, P22 and noise, then words 1 and 0 from channel 0 up
  localparam bit [31:0] REWRITE_CLOCK [6] = '{
    32'hffc9_00ff, 32'h0001_6587, 32'h0000_0621, 32'h000f_9806, 32'h0007_569c, 32'h002f_002e
  };
  localparam bit [63:0] REWRITE_WORDS [8][2] = '{
    '{64'h00011e00_0000021e, 64'h800b0000_0706223d},
    '{64'h0001c700_00000276, 64'h80160000_fed03d59},
    '{64'h00008b00_00000293, 64'h80090000_07442715},
    '{64'h00020a00_00000157, 64'h80150000_f5063a96},
    '{64'h000107ff_ff500060, 64'h800b0000_0b6e185b},
    '{64'h000049ff_ff900050, 64'h80130000_07f73023},
    '{64'h00029500_00000188, 64'h80160000_074217a1},
    '{64'h0000a200_00300184, 64'h80190000_ff02070d}
  };

  localparam bit [31:0] STEPS_CLOCK [6] = '{
    32'hffc5_6b2e, 32'hfffe_947b, 32'h0000_048c, 32'h000f_c36d, 32'h0003_326c, 32'h0020_0002
  };
  localparam bit [63:0] STEPS_WORDS [10][2] = '{
    '{64'h0001d800_0100009e, 64'h80060000_09b41bcc},
    '{64'h00010600_000001f0, 64'h801f0000_f7b438e1},
    '{64'h0001f200_000001b2, 64'h80000000_f50d3312},
    '{64'h0000c600_00000061, 64'h80010000_f6f900da},
    '{64'h0001bf00_000000f2, 64'h800e0000_fa232132},
    '{64'h00024000_00000127, 64'h80020000_f5c028f1},
    '{64'h0001c800_000000fd, 64'h80010000_00da2b13},
    '{64'h0001a700_00000197, 64'h80000000_ff212d19},
    '{64'h0001ef00_00000282, 64'h00140000_f69f0fd9},
    '{64'h00017400_000001bd, 64'h001b0000_030434cb}
  };

  // cycle of the commit after the first pass start, table word, value
  localparam bit [63:0] STEPS_WRITES [7][3] = '{
    '{64'd98903, 64'd5, 64'h00012700_000000c0},
    '{64'd142417, 64'd20, 64'h80020000_f5be28da},
    '{64'd203557, 64'd28, 64'h80000000_ff282d02},
    '{64'd225360, 64'd16, 64'h000e0000_fa2a2158},
    '{64'd327804, 64'd8, 64'h00000000_f5103316},
    '{64'd354446, 64'd36, 64'h001b0000_02ff34cd},
    '{64'd407599, 64'd1, 64'h00028800_010000a7}
  };

  longint commit_cycle;

  task load_clock_registers(bit [31:0] words [6]);
    clock_regs_t regs;
    regs.bias = signed32(longint'(words[0]));
    regs.drift = signed32(longint'(words[1]));
    regs.p11 = longint'(words[2]);
    regs.p12 = signed20(longint'(words[3]));
    regs.p22 = longint'(words[4]);
    write_clock(regs, 0, longint'(words[5][15:0]), longint'(words[5][31:16]));
  endtask

  task load_channel_words(int ch, bit [63:0] covariance, bit [63:0] prediction);
    table_write(4 * ch + 1, covariance);
    table_write(4 * ch, prediction);
    loaded[ch] = blank_channel();
    loaded[ch].enable = prediction[63];
  endtask

  task note_commit(real delay);
    #(delay);
    commit_cycle = vif.cycle;
  endtask

  // The high half commits the word on the 48th SCK rise, 4,800 ns after spi_cs_n falls. The
  // frame is started so that this rise comes 1 ns after the rising clk_core edge of the cycle.
  task table_write_at(int word, bit [63:0] value, longint commit);
    real period;
    real lead;
    real delay;
    longint lead_cycles;

    period = real'(vif.core_half_fs) * 2.0e-6;
    lead = 96.0 * SPI_HALF;
    lead_cycles = longint'($ceil(lead / period));
    while (vif.cycle < commit - lead_cycles - 800)
      @(posedge vif.clk_core);
    write_reg(REG_TABLE + 8'(2 * word), value[31:0]);

    do
      @(posedge vif.clk_core);
    while (vif.cycle < commit - lead_cycles - 1);
    #(1.0);
    delay = real'(commit - vif.cycle) * period - lead;
    check(delay >= 0.0, $sformatf("scenario: the write of table word %0d cannot commit on cycle %0d", word, commit));
    if (delay > 0.0)
      #(delay);
    fork
      note_commit(lead);
    join_none
    write_reg(REG_TABLE + 8'(2 * word + 1), value[63:32]);
    if (word % 4 < 2)
      dwell_cut = 1'b1;
    if (word % 4 == 0)
      loaded[word / 4].enable = value[63];
  endtask

  // search with N steps up to a given pass, with table writes at given cycles after the first
  // pass start
  task watch_walk_writes(string label, int steps, int last_pass, longint write_at [$], int write_word [$],
                         bit [63:0] write_value [$]);
    longint saved_min;
    longint saved_max;
    longint saved_intervals;
    longint saved_gaps;
    longint base;
    longint first;
    longint limit;
    int step_passes;
    bit ready;

    saved_min = pass_min;
    saved_max = pass_max;
    saved_intervals = pass_intervals;
    saved_gaps = pass_gaps;
    pass_min = 0;
    pass_max = 0;
    pass_intervals = 0;
    pass_gaps = 0;
    pass_max_index = 0;
    configure_common(32'hffff_ffff, '0);
    wait_ring_ready(STEP_CYCLES, ready);
    dwell_n = steps;
    lane_limit = 0;
    base = toggles[EV_PASS];
    start_search();
    limit = vif.cycle + 4 * PASS_CYCLES;
    while (toggles[EV_PASS] == base && vif.cycle < limit)
      @(posedge vif.clk_core);
    first = stamp[EV_PASS];

    foreach (write_at[n]) begin
      table_write_at(write_word[n], write_value[n], first + write_at[n]);
      $display("%s: table word %0d = 0x%016h committed %0d cycles after the first pass start, in pass %0d",
               label, write_word[n], write_value[n], commit_cycle - first, toggles[EV_PASS] - base - 1);
    end

    limit = vif.cycle + 3 * (last_pass + 1) * PASS_CYCLES;
    while (toggles[EV_PASS] - base <= last_pass && vif.cycle < limit)
      @(posedge vif.clk_core);
    stop_search();

    step_passes = SLOTS * steps;
    $display("%s: %0d passes, the longest interval %0d cycles before slot %0d of step %0d of dwell %0d",
             label, pass_intervals + 1, pass_max, pass_max_index % SLOTS, (pass_max_index % step_passes) / SLOTS + 1,
             pass_max_index / step_passes + 1);
    check(pass_intervals >= last_pass && pass_max <= KEPT_SHELLS_LIMIT,
          $sformatf("passes start late: with %s, %0d of the first %0d passes start, the longest interval %0d cycles (pass %0d), limit %0d",
                    label, pass_intervals + 1, last_pass + 1, pass_max, pass_max_index, KEPT_SHELLS_LIMIT));

    if (saved_intervals > 0 && (pass_intervals == 0 || saved_min < pass_min))
      pass_min = saved_min;
    if (saved_max > pass_max)
      pass_max = saved_max;
    pass_intervals += saved_intervals;
    pass_gaps += saved_gaps;
  endtask

  task clear_walk_channels();
    write_reg(REG_CONTROL, control_word(1'b0, 1, 0) | CONTROL_SOFT_RESET);
    clock_regs = blank_clock();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (loaded[ch].enable)
        load_channel(ch, blank_channel());
  endtask

  // Channel 7 is written again with its own word 0 in slot 10 of the fourth dwell, while the
  // walk continues across dwells. A write that cleared every channel's shells would start
  // slot 16 almost 4,000 cycles after slot 15.
  task check_shells_after_write();
    longint write_at [$];
    int write_word [$];
    bit [63:0] write_value [$];

    clear_walk_channels();
    load_clock_registers(REWRITE_CLOCK);
    foreach (REWRITE_WORDS[ch])
      load_channel_words(ch, REWRITE_WORDS[ch][0], REWRITE_WORDS[ch][1]);
    write_at = '{358073};
    write_word = '{4 * 7};
    write_value = '{REWRITE_WORDS[7][1]};
    watch_walk_writes("channel 7 written again with its own word 0", 1, 3 * SLOTS + 16, write_at, write_word, write_value);
  endtask

  // The walk continues across the first three dwells, with four table writes in the first and
  // three in the second. Step 2 of the third dwell searches the cells of step 1 with the same
  // words. Cleared shells at the step start would put slot 8 about 4,000 cycles after slot 7,
  // against 1,700 in step 1.
  task check_shells_across_steps();
    longint write_at [$];
    int write_word [$];
    bit [63:0] write_value [$];

    clear_walk_channels();
    load_clock_registers(STEPS_CLOCK);
    foreach (STEPS_WORDS[ch])
      load_channel_words(ch, STEPS_WORDS[ch][0], STEPS_WORDS[ch][1]);
    foreach (STEPS_WRITES[n]) begin
      write_at.push_back(longint'(STEPS_WRITES[n][0]));
      write_word.push_back(int'(STEPS_WRITES[n][1]));
      write_value.push_back(STEPS_WRITES[n][2]);
    end
    watch_walk_writes("dwells of two steps", 2, 5 * SLOTS + 8, write_at, write_word, write_value);
  endtask

  // Thin tilted ellipse of the design review, a = 10.55 chip^2, b = 810.5 chip Hz and
  // c = 62,500 Hz^2 (2701, 415 and 64 in table units, D = 639). Its major axis runs
  // 6.5 chips per 500 Hz, so a satellite 3.25 chips and 250 Hz from the centre lies at
  // d^2 = 1 between the half-chip by 500 Hz grid points.
  localparam int THIN_CHANNEL = 12;
  localparam int THIN_PRN = 9;
  localparam int THIN_CODE_OFFSET = 52;
  localparam int THIN_DOPPLER_OFFSET = 8;
  localparam int THIN_DOPPLER = 40;

  function satellite_t thin_satellite();
    satellite_t sat;
    sat.prn = THIN_PRN;
    sat.code = 6100.0;
    sat.doppler_hz = 31.25 * real'(THIN_DOPPLER + THIN_DOPPLER_OFFSET);
    sat.phase = 0.9;
    sat.amplitude = 0.2;
    return sat;
  endfunction

  task check_thin_ellipse();
    satellite_t sat;
    clock_regs_t regs;
    channel_t entry;
    cell_t walk [$];
    cell_t slots [SLOTS][LANES];
    bit [15:0] degenerate;
    bit seen;
    longint reference;
    longint value;
    real truth;
    int points;
    int uncovered;
    int outside;
    int cells;
    real code_bound;
    real doppler_bound;
    bit [31:0] data;
    bit [63:0] record;

    // already in the run's stream, so the stream is not switched
    sat = thin_satellite();
    unload_all();
    write_reg(REG_FOUND, 32'h0000_ffff);

    reference = expected_reference();
    regs = blank_clock();
    write_clock(regs, reference - 1, 0, 0);
    truth = chip_frame_code(sat.code);
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = THIN_PRN;
    entry.block = int'(reference - 1);
    entry.code = code_wrap(longint'($floor(truth + 0.5)) - THIN_CODE_OFFSET);
    entry.doppler = THIN_DOPPLER;
    entry.a = 2701;
    entry.b = 415;
    entry.c = 64;
    load_channel(THIN_CHANNEL, entry);

    // the walk must cover the ellipse, not only keep to it
    reference = expected_reference();
    walker.build_walk(stored, clock_regs, '0, int'(reference), walk, degenerate);
    void'(walker.map_dwell(walk, 0, 0, '0, slots));
    cells = walk.size();
    walker.coverage(stored[THIN_CHANNEL], clock_regs, int'(reference), THIN_CHANNEL, walk,
                    points, uncovered, outside, code_bound, doppler_bound);
    $display("model: thin ellipse walked in %0d cells, %0d of its %0d points not within %.2f code and %.0f Doppler units of a cell, %0d cells outside",
             cells, uncovered, points, code_bound, doppler_bound, outside);
    check(uncovered == 0, $sformatf("thin ellipse: %0d of %0d points inside it are not covered by a searched cell", uncovered, points));
    check(outside == 0, $sformatf("thin ellipse: %0d searched cells lie outside it", outside));

    configure_common(SEARCH_THRESHOLD, 16'(1) << THIN_CHANNEL);
    dwell_n = 1;
    lane_limit = 0;
    start_search();
    wait_event(EV_PEAK, 4 * STEP_CYCLES, seen);
    stop_search();

    // walk energies of the last dwell against the model
    for (int s = 0; s < SLOTS && s * LANES < cells; s++)
      for (int l = 0; l < LANES; l++) begin
        longint model_value;
        if (!slots[s][l].valid)
          continue;
        read_energy(s * LANES + l, value);
        if (!energy_matches(stored[slots[s][l].channel], clock_regs, int'(reference), slots[s][l], value, model_value))
          fail($sformatf("thin ellipse slot %0d lane %0d: energy %0d, model %0d for cell (%0d, %0d)",
                         s, l, value, model_value, slots[s][l].i, slots[s][l].j));
      end

    check(seen, "thin ellipse: the satellite at d^2 = 1 was never confirmed");
    read_reg(REG_FOUND, data);
    check(data[15:0] == 16'(1) << THIN_CHANNEL, $sformatf("thin ellipse: FOUND 0x%04h", data[15:0]));
    if (seen) begin
      int code_error;
      table_read(4 * THIN_CHANNEL + 2, record);
      code_error = code_wrap(longint'(record[15:0]) - longint'($floor(truth + 0.5)) + CODE_MODULUS / 2) - CODE_MODULUS / 2;
      check(code_error >= -8 && code_error <= 8 && signed16(longint'(record[31:16])) - (THIN_DOPPLER + THIN_DOPPLER_OFFSET) >= -16 &&
            signed16(longint'(record[31:16])) - (THIN_DOPPLER + THIN_DOPPLER_OFFSET) <= 16,
            $sformatf("thin ellipse: peak at code %0d Doppler %0d, satellite at code %.1f Doppler %0d",
                      record[15:0], signed16(longint'(record[31:16])), truth, THIN_DOPPLER + THIN_DOPPLER_OFFSET));
    end
  endtask

  // model update with the code innovation wrapped into -8,184 .. 8,183. the prior bias is moved
  // by whole code periods until the model's own innovation lies in that range, then moved back.
  function clock_state_t wrapped_update(clock_regs_t prior, longint prior_block, channel_t ch,
                                        int peak_code, int peak_doppler, int peak_block);
    clock_state_t state;
    real innovation;
    real periods;
    state = clock_from_regs(prior, int'(prior_block));
    innovation = real'(code_wrap(longint'(peak_code) - ch.code - prop(peak_block - ch.block, ch.doppler) + CODE_MODULUS / 2)
                       - CODE_MODULUS / 2)
                 - (state.bias + CODE_PER_DOPPLER_BLOCK * real'(signed16(peak_block - prior_block)) * state.drift);
    periods = $floor((innovation + real'(CODE_MODULUS / 2)) / real'(CODE_MODULUS));
    state.bias += periods * real'(CODE_MODULUS);
    state = kalman_update(state, real'(noise_bias), real'(noise_drift), ch, peak_code, peak_doppler, peak_block);
    state.bias -= periods * real'(CODE_MODULUS);
    return state;
  endfunction

  // bias correction beyond half a code period, with both satellites on their predictions
  task check_innovation_wrap();
    clock_regs_t regs;
    clock_regs_t after;
    longint after_block;
    channel_t entry;
    clock_state_t expected;
    bit [63:0] record;
    bit [31:0] block_word;
    bit [31:0] found;
    longint reference;
    longint block;
    longint base;
    longint limit;
    bit seen;
    real apart;
    real tolerance;
    int channels [2];
    int prns [2];
    int codes [2];
    int dopplers [2];

    // the two satellites of the run's stream
    channels = '{0, 8};
    prns = '{11, 24};
    codes = '{0, 16303};
    dopplers = '{96, 108};

    unload_all();
    write_reg(REG_FOUND, 32'h0000_ffff);
    reference = expected_reference();
    regs = blank_clock();
    regs.bias = 10720 * 256;
    regs.p11 = 4000;
    regs.p22 = 200;
    block = (reference - 1) & 16'hffff;
    write_clock(regs, block, 0, 0);
    configure_common(SEARCH_THRESHOLD, 16'h0000);
    for (int n = 0; n < 2; n++) begin
      entry = blank_channel();
      entry.enable = n == 0;
      entry.prn = prns[n];
      entry.block = int'(reference - 1);
      entry.code = codes[n];
      entry.doppler = dopplers[n];
      entry.a = 100;
      entry.c = 100;
      load_channel(channels[n], entry);
    end
    dwell_n = 1;
    lane_limit = 0;
    base = toggles[EV_UPDATE];
    start_search();

    // channel 8 joins at the second dwell start, so it confirms in the dwell after channel 0's update
    wait_event(EV_PASS, 3 * PASS_CYCLES, seen);
    entry.enable = 1'b1;
    table_write(4 * channels[1], prediction_word(entry));

    for (int n = 0; n < 2; n++) begin
      limit = vif.cycle + (n == 0 ? 3 * STEP_CYCLES : 3 * STEP_CYCLES / 2);
      while (toggles[EV_UPDATE] == base + n && vif.cycle < limit)
        @(posedge vif.clk_core);
      if (toggles[EV_UPDATE] == base + n)
        break;
      read_clock(after, after_block);
      table_read(4 * channels[n] + 2, record);
      read_reg(REG_TABLE + 8'(2 * (4 * channels[n] + 3)), block_word);

      expected = wrapped_update(regs, block, stored[channels[n]], int'(record[15:0]), signed16(longint'(record[31:16])),
                                int'(block_word[15:0]));
      apart = real'(after.bias) / 256.0 - expected.bias;
      apart -= real'(CODE_MODULUS) * $floor(apart / real'(CODE_MODULUS) + 0.5);
      check(abs_real(apart) <= 1.0,
            $sformatf("innovation wrap: channel %0d confirmed at code %0d with its prediction at %0d and CLK_BIAS %.3f code units; CLK_BIAS after the update %.3f, expected %.3f with the innovation wrapped into -8184 .. 8183 (%.3f code units apart mod 16368)",
                      channels[n], record[15:0], loaded[channels[n]].code, real'(regs.bias) / 256.0,
                      real'(after.bias) / 256.0, expected.bias, apart));
      check(abs_real(real'(after.drift) / 256.0 - expected.drift) <= 1.0,
            $sformatf("innovation wrap: channel %0d update: drift %.3f Doppler units, expected %.3f",
                      channels[n], real'(after.drift) / 256.0, expected.drift));
      tolerance = 0.01 * abs_real(expected.p11) + 1.0;
      check(abs_real(real'(after.p11) - expected.p11) <= tolerance,
            $sformatf("innovation wrap: channel %0d update: P11 %0d, expected %.2f", channels[n], after.p11, expected.p11));
      tolerance = 0.01 * abs_real(expected.p12) + 1.0;
      check(abs_real(real'(after.p12) - expected.p12) <= tolerance,
            $sformatf("innovation wrap: channel %0d update: P12 %0d, expected %.2f", channels[n], after.p12, expected.p12));
      tolerance = 0.01 * abs_real(expected.p22) + 1.0;
      check(abs_real(real'(after.p22) - expected.p22) <= tolerance,
            $sformatf("innovation wrap: channel %0d update: P22 %0d, expected %.2f", channels[n], after.p22, expected.p22));
      regs = after;
      block = after_block;
    end
    stop_search();

    read_reg(REG_FOUND, found);
    check(found[15:0] == 16'h0101,
          $sformatf("innovation wrap: FOUND 0x%04h after %0d clock updates, expected 0x0101 (channel 8 still on its satellite after channel 0's update)",
                    found[15:0], toggles[EV_UPDATE] - base));
  endtask

  // a clock register as an SPI read returns it
  function bit [31:0] clock_field(clock_regs_t regs, longint block, bit [7:0] address);
    case (address)
      REG_CLK_BIAS: return 32'(regs.bias);
      REG_CLK_DRIFT: return 32'(regs.drift);
      REG_CLK_P11: return 32'(regs.p11) & 32'h000f_ffff;
      REG_CLK_P12: return 32'(regs.p12) & 32'h000f_ffff;
      REG_CLK_P22: return 32'(regs.p22) & 32'h000f_ffff;
      default: return 32'(block) & 32'h0000_ffff;
    endcase
  endfunction

  function string clock_name(bit [7:0] address);
    case (address)
      REG_CLK_BIAS: return "CLK_BIAS";
      REG_CLK_DRIFT: return "CLK_DRIFT";
      REG_CLK_P11: return "CLK_P11";
      REG_CLK_P12: return "CLK_P12";
      REG_CLK_P22: return "CLK_P22";
      default: return "CLK_BLOCK";
    endcase
  endfunction

  // reads back to back from the next confirmed peak until its update is done. a read is taken on
  // the 16th SCK rise, 184 cycles into its frame.
  task poll_clock_update(string label, bit [7:0] addresses [$], clock_regs_t prior, longint prior_block,
                         output clock_regs_t after, output longint after_block);
    bit [31:0] values [$];
    bit [7:0] read_addresses [$];
    longint offsets [$];
    longint request_cycles;
    longint peak_cycle;
    longint update_cycles;
    longint updates;
    longint limit;
    int covered;
    bit seen;
    after = prior;
    after_block = prior_block;
    request_cycles = longint'(32.0 * SPI_HALF / period_ns);
    updates = toggles[EV_UPDATE];
    wait_event(EV_PEAK, 2 * STEP_CYCLES, seen);
    if (!seen) begin
      fail($sformatf("%s: no confirmed peak", label));
      return;
    end
    peak_cycle = stamp[EV_PEAK];
    limit = vif.cycle + 2 * UPDATE_LIMIT;
    for (int n = 0; toggles[EV_UPDATE] == updates && vif.cycle < limit; n++) begin
      bit [31:0] data;
      longint start;
      start = vif.cycle;
      read_reg(addresses[n % addresses.size()], data);
      read_addresses.push_back(addresses[n % addresses.size()]);
      values.push_back(data);
      offsets.push_back(start + request_cycles - peak_cycle);
    end
    if (toggles[EV_UPDATE] == updates) begin
      fail($sformatf("%s: no clock update done within %0d cycles of its confirmed peak", label, 2 * UPDATE_LIMIT));
      return;
    end
    update_cycles = stamp[EV_UPDATE] - peak_cycle;
    read_clock(after, after_block);

    covered = 0;
    foreach (values[n]) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      old_value = clock_field(prior, prior_block, read_addresses[n]);
      new_value = clock_field(after, after_block, read_addresses[n]);
      if (offsets[n] > 0 && offsets[n] < update_cycles)
        covered++;
      check(values[n] == old_value || values[n] == new_value,
            $sformatf("%s: %s read 0x%08h, requested about %0d cycles after strobe 4 (strobe 5 at %0d); a read during an update returns the value before it (0x%08h) or after it (0x%08h)",
                      label, clock_name(read_addresses[n]), values[n], offsets[n], update_cycles, old_value, new_value));
    end
    check(covered > 0, $sformatf("scenario: %s has no read requested between strobes 4 and 5", label));
  endtask

  // channel 12's update takes 822 cycles, so a prediction committed 580 cycles after its peak
  // lands in the part of the update where the correction is half written
  localparam int PREDICTION_LEAD = 580;

  // clock registers and the prediction adjust during updates. channels 0, 6 and 12 confirm in
  // slots 0, 6 and 12 of one step, and a block completes between slots 0 and 6, so the first two
  // updates propagate the clock state.
  task check_update_commit();
    clock_regs_t regs;
    clock_regs_t prior [3];
    longint prior_block [3];
    clock_regs_t after;
    longint after_block;
    channel_t entry;
    channel_t old_form;
    channel_t new_form;
    bit [63:0] word;
    longint reference;
    longint predicted_peak;
    longint commit_cycle;
    longint limit;
    int channels [3];
    int prns [3];
    int codes [3];
    int dopplers [3];
    int code;
    int doppler;
    bit seen;

    // predictions off their satellites, so that every update moves the correction
    channels = '{0, 6, 12};
    prns = '{11, 24, 11};
    codes = '{16, 16319, 16352};
    dopplers = '{112, 124, 64};

    unload_all();
    write_reg(REG_FOUND, 32'h0000_ffff);
    reference = expected_reference();
    regs = blank_clock();
    regs.bias = 300 * 256 + 77;
    regs.drift = 40 * 256 + 50;
    regs.p11 = 400;
    regs.p22 = 100;
    write_clock(regs, reference - 40, 20, 10);
    configure_common(SEARCH_THRESHOLD, 16'h0000);
    for (int n = 0; n < 3; n++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = prns[n];
      entry.block = int'(reference - 1);
      entry.code = codes[n];
      entry.doppler = dopplers[n];
      entry.a = 256;
      entry.c = 256;
      load_channel(channels[n], entry);
    end

    // prediction for disabled channel 3, its low half staged now
    entry = blank_channel();
    entry.prn = 5;
    entry.block = int'(reference);
    entry.code = 14195;
    entry.doppler = -810;
    word = prediction_word(entry);
    write_reg(REG_TABLE + 8'(2 * 4 * 3), word[31:0]);
    read_clock(prior[0], prior_block[0]);
    dwell_n = 1;
    lane_limit = 0;

    // start so that a block completes while slot 3 runs
    begin
      longint cycles_per_edge;
      longint end_edge;
      longint start_at;
      cycles_per_edge = vif.sample_half_fs / vif.core_half_fs;
      end_edge = longint'(alignment) + SAMPLES * (newest_block_at(sample_edges) + 2);
      start_at = vif.cycle + cycles_per_edge * (end_edge - sample_edges) - start_latency - 7 * PASS_CYCLES / 2;
      if (start_at < vif.cycle + 100)
        start_at += cycles_per_edge * SAMPLES;
      wait_cycles(start_at - vif.cycle);
    end
    start_search();

    poll_clock_update("clock update of channel 0", '{REG_CLK_BIAS, REG_CLK_P11}, prior[0], prior_block[0],
                      prior[1], prior_block[1]);
    predicted_peak = stamp[EV_PEAK] + 6 * PASS_CYCLES;
    poll_clock_update("clock update of channel 6", '{REG_CLK_P22, REG_CLK_P12}, prior[1], prior_block[1],
                      prior[2], prior_block[2]);
    predicted_peak += 6 * PASS_CYCLES;
    check(prior_block[2] != prior_block[1],
          $sformatf("scenario: channels 0 and 6 confirmed on the same block %0d, so the second update does not propagate", prior_block[1]));

    // the high half goes out before channel 12's peak, which is six passes after channel 6's
    limit = predicted_peak + PREDICTION_LEAD - longint'(96.0 * SPI_HALF / period_ns);
    if (vif.cycle < limit)
      wait_cycles(limit - vif.cycle);
    commit_cycle = vif.cycle + longint'(96.0 * SPI_HALF / period_ns);
    write_reg(REG_TABLE + 8'(2 * 4 * 3 + 1), word[63:32]);
    wait_event(EV_UPDATE, 2 * UPDATE_LIMIT, seen);
    read_clock(after, after_block);
    table_read(4 * 3, word);
    stop_search();

    code = int'(word[15:0]);
    doppler = signed16(longint'(word[31:16]));
    old_form = stored_form(entry, prior[2]);
    new_form = stored_form(entry, after);
    check(old_form.code != new_form.code && old_form.doppler != new_form.doppler,
          $sformatf("scenario: the update of channel 12 leaves the rounded correction at code %0d or Doppler %0d",
                    old_form.code, old_form.doppler));
    check(seen && commit_cycle > stamp[EV_PEAK] && commit_cycle < stamp[EV_UPDATE],
          "scenario: the prediction was not written during the update of channel 12");
    check((code == old_form.code && doppler == old_form.doppler) || (code == new_form.code && doppler == new_form.doppler),
          $sformatf("prediction (code %0d, Doppler %0d) written %0d cycles before strobe 5 of channel 12's update is stored as (%0d, %0d); it must take the correction before the update (%0d, %0d) or after it (%0d, %0d) as a whole",
                    entry.code, entry.doppler, stamp[EV_UPDATE] - commit_cycle, code, doppler,
                    old_form.code, old_form.doppler, new_form.code, new_form.doppler));
  endtask

  // channel 2 confirms in a 2 ms dwell that two walk covariance writes end after its first counted
  // step. its second step falls in the restarted dwell, whose walk must leave lanes 0 to 8 of slot 2
  // to the group and put its own cells in lanes 9 to 11 and in slot 3.
  task check_group_across_restart();
    channel_t entry;
    cell_t walk [$];
    cell_t slots [SLOTS][LANES];
    bit [15:0] degenerate;
    bit [31:0] flags;
    longint reference;
    longint step_base;
    longint update_base;
    longint limit;
    longint stop_cycle;
    int checked;
    int compared;

    unload_all();
    write_reg(REG_FOUND, 32'h0000_ffff);
    reference = expected_reference();
    write_clock(blank_clock(), reference - 1, 0, 0);
    configure_common(SEARCH_THRESHOLD, 16'h0000);

    // channel 2 on the PRN 11 satellite, walk channels 0 and 1 on PRNs absent from the stream
    for (int ch = 0; ch < 3; ch++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = (ch == 2) ? 11 : 5 + 4 * ch;
      entry.block = int'(reference - 1);
      entry.code = (ch == 2) ? 0 : 4000 + 5000 * ch;
      entry.doppler = (ch == 2) ? 96 : 30 * ch - 40;
      entry.a = (ch == 2) ? 100 : 400;
      entry.c = 100;
      load_channel(ch, entry);
    end
    dwell_n = 2;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));
    check(expected_candidates == 16'h0004, $sformatf("scenario: model candidates 0x%04h, expected channel 2 alone", expected_candidates));

    start_search();
    step_base = toggles[EV_STEP];
    update_base = toggles[EV_UPDATE];
    limit = vif.cycle + 3 * STEP_CYCLES;
    while (toggles[EV_STEP] - step_base < 2 && vif.cycle < limit)
      @(posedge vif.clk_core);
    wait_cycles(PASS_CYCLES + 80);
    read_reg(REG_FLAGS, flags);
    check(flags[31:16] == 16'h0004, $sformatf("after the first dwell channels 0x%04h are confirming, expected channel 2", flags[31:16]));
    check_candidate(2);

    // second kept covariance ends the dwell
    stored[0].a = 900;
    loaded[0].a = 900;
    table_write(4 * 0 + 1, covariance_word(stored[0]));
    stored[1].a = 1600;
    loaded[1].a = 1600;
    table_write(4 * 1 + 1, covariance_word(stored[1]));
    dwell_cut = 1'b1;
    check(toggles[EV_STEP] - step_base == 2, "scenario: the covariance writes missed the first step of the confirm dwell");

    limit = vif.cycle + 2 * STEP_CYCLES;
    while (toggles[EV_UPDATE] == update_base && vif.cycle < limit)
      @(posedge vif.clk_core);
    if (toggles[EV_UPDATE] == update_base) begin
      fail("channel 2 never confirmed across the restarted dwell");
      stop_search();
      dwell_n = 1;
      return;
    end
    check(toggles[EV_STEP] - step_base == 3,
          $sformatf("scenario: channel 2 confirmed after %0d step ends, expected its second step in the first step of the restarted dwell",
                    toggles[EV_STEP] - step_base));
    wait_cycles(8);
    check_update();
    stop_cycle = vif.cycle;
    stop_search();

    // group lanes hold two steps of their own cells
    check_group(2, stop_cycle, checked);
    check(checked == GROUP_LANES, $sformatf("channel 2 confirm group compared in %0d lanes, expected %0d", checked, GROUP_LANES));

    // restarted walk from the new words, one step each
    reference = found_reference[2] >= 0 ? found_reference[2] : -found_reference[2];
    walker.build_walk(stored, found_regs[2], 16'h0004, int'(reference), walk, degenerate);
    void'(walker.map_dwell(walk, 0, lane_limit, 16'h0004, slots));
    compared = 0;
    for (int s = 2; s <= 3; s++)
      for (int l = (s == 2) ? GROUP_LANES : 0; l < LANES; l++) begin
        longint value;
        longint model_value;
        if (!slots[s][l].valid) begin
          fail($sformatf("scenario: the restarted walk leaves slot %0d lane %0d idle", s, l));
          continue;
        end
        read_energy(s * LANES + l, value);
        compared++;
        if (!energy_matches(stored[slots[s][l].channel], found_regs[2], int'(reference), slots[s][l], value, model_value))
          fail($sformatf("restarted dwell, slot %0d lane %0d: energy %0d, model %0d for channel %0d cell (%0d, %0d) of its first step",
                         s, l, value, model_value, slots[s][l].channel, slots[s][l].i, slots[s][l].j));
      end
    $display("group across a restart: %0d group lanes and %0d walk lanes of the restarted dwell compared", checked, compared);
    dwell_n = 1;
  endtask

  // clock update
  task run_update();
    satellite_t sat;
    sample_pattern exact;
    clock_regs_t regs;
    channel_t entry;
    bit ready;
    bit done;
    longint reference;
    int centre_code [2];
    int centre_doppler [2];
    int channels [2];
    int prns [2];
    longint stop_cycle;

    satellites.delete();
    stream = make_stream(64'd808);
    power_up(1.5);
    unload_all();
    wait_ring_ready(STEP_CYCLES, ready);
    if (!ready)
      return;
    set_sample_ratio(6.0);
    calibrate();
    if (!aligned)
      return;

    dwell_n = requested_dwell;
    lane_limit = 0;

    // Satellites exactly on and off the grid, on either side of the code wrap. The second lies
    // near the edge of its ellipse, so that its confirm group leaves lanes out. Channel 6's
    // update in the same step moves that ellipse away, so the group shows whether it is
    // judged on the clock state of its dwell start.
    channels = '{6, 14};
    prns = '{11, 24};
    centre_code = '{16360, 4};
    centre_doppler = '{80, 100};
    sat.prn = prns[0];
    sat.code = real'(code_wrap(centre_code[0] + 8));
    sat.doppler_hz = 31.25 * real'(centre_doppler[0] + 16);
    sat.phase = 0.25;
    sat.amplitude = 0.15;
    satellites.push_back(sat);
    sat.prn = prns[1];
    sat.code = real'(code_wrap(centre_code[1] - 72 + 3));
    sat.doppler_hz = 31.25 * real'(centre_doppler[1] + 8);
    sat.phase = 2.0;
    satellites.push_back(sat);
    exact = make_stream(64'd809);
    set_sample_ratio(1.5);
    switch_stream(exact, done);
    set_sample_ratio(6.0);
    if (!done)
      return;

    reference = expected_reference();
    regs = blank_clock();
    regs.bias = 10 * 256 + 64;
    regs.drift = -(256 + 64);
    regs.p11 = 400;
    regs.p12 = 40;
    regs.p22 = 100;
    write_clock(regs, reference - 1, 3, 2);
    configure_common(SEARCH_THRESHOLD, 16'(1) << channels[1]);
    for (int n = 0; n < 2; n++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = prns[n];
      entry.block = int'(reference - 1);
      entry.code = centre_code[n];
      entry.doppler = centre_doppler[n];
      entry.a = 256;
      entry.b = -40;
      entry.c = 256;
      // b cancels P12, so the rows of the first dwell are the plain grid and the first
      // satellite lies on a searched cell
      load_channel(channels[n], entry);
    end
    entry = blank_channel();
    entry.enable = 1'b1;
    entry.prn = 2;
    entry.block = int'(reference - 1);
    entry.code = 12000;
    entry.doppler = -60;
    entry.a = 256;
    entry.c = 256;
    load_channel(1, entry);

    predict_first_dwell(int'(expected_reference()));
    check(expected_candidates == 16'h4040, $sformatf("scenario: model candidates 0x%04h", expected_candidates));
    pass_log_on = 1'b1;
    start_search();
    search_until_found(16'h4040, 6 * dwell_n);
    stop_cycle = vif.cycle;
    stop_search();
    final_found_checks(16'h4040, 2);
    check_blocks(6);
    check_blocks(14);
    begin
      int checked;
      int whole;
      whole = 0;
      foreach (channels[n]) begin
        check_group(channels[n], stop_cycle, checked);
        whole += (checked == GROUP_LANES) ? 1 : 0;
        if (n == 1)
          check(checked > 0 && checked < GROUP_LANES,
                $sformatf("scenario: channel %0d confirm group compared in %0d lanes, expected a group cut by its ellipse",
                          channels[n], checked));
      end
      check(whole > 0, "no confirm group of nine cells was compared with the model");
    end
    if (results[6].found)
      check(results[6].peak_code == code_wrap(centre_code[0] + 8) && results[6].peak_doppler == centre_doppler[0] + 16,
            $sformatf("satellite on a grid point: peak (code %0d, Doppler %0d), expected (%0d, %0d)",
                      results[6].peak_code, results[6].peak_doppler, code_wrap(centre_code[0] + 8), centre_doppler[0] + 16));
    check(updates_checked == 2, $sformatf("%0d updates compared with the model, expected 2", updates_checked));
    check_found_clear(6);
    check(update_intervals == 2 && update_max <= UPDATE_LIMIT, $sformatf("update latency %0d cycles", update_max));
    if (requested_dwell == 1) check_innovation_wrap();
    if (requested_dwell == 2) check_update_commit();
    if (requested_dwell == 1) check_group_across_restart();
  endtask

  // clock ratio
  task run_ratio();
    satellite_t sat;
    clock_regs_t regs;
    channel_t entry;
    real ratio;
    bit ready;
    bit seen;
    longint reference;
    longint checks;
    longint limit;
    int channels [2];
    int prns [2];
    real codes [2];
    int offsets [2];
    int dopplers [2];
    int repeated;
    int skipped;

    if (!$value$plusargs("ratio=%f", ratio))
      ratio = 6.006;
    channels = '{1, 10};
    prns = '{7, 19};
    codes = '{1234.5, 11111.1};
    offsets = '{-45, 7};
    dopplers = '{70, 120};
    satellites.delete();
    for (int n = 0; n < 2; n++) begin
      sat.prn = prns[n];
      sat.code = codes[n];
      sat.doppler_hz = 31.25 * real'(dopplers[n]);
      sat.phase = 1.0 + real'(n);
      sat.amplitude = 0.15;
      satellites.push_back(sat);
    end
    stream = make_stream(64'd909);
    power_up(1.5);
    unload_all();
    wait_ring_ready(STEP_CYCLES, ready);
    if (!ready)
      return;
    set_sample_ratio(6.0);
    calibrate();
    if (!aligned)
      return;
    set_sample_ratio(ratio);
    $display("core to sample clock ratio %.4f", real'(vif.sample_half_fs) / real'(vif.core_half_fs));

    reference = expected_reference();
    regs = blank_clock();
    regs.p11 = 300;
    regs.p22 = 60;
    write_clock(regs, reference - 1, 1, 1);
    configure_common(SEARCH_THRESHOLD, 16'h0402);
    for (int n = 0; n < 2; n++) begin
      entry = blank_channel();
      entry.enable = 1'b1;
      entry.prn = prns[n];
      entry.block = int'(reference - 1);
      entry.code = code_wrap(longint'($floor(chip_frame_code(codes[n]) + 0.5)) + offsets[n]);
      entry.doppler = dopplers[n] - 3 + 5 * n;
      entry.a = 300;
      entry.c = 200;
      load_channel(channels[n], entry);
    end
    dwell_n = 1;
    lane_limit = 0;
    predict_first_dwell(int'(expected_reference()));
    check(expected_candidates == 16'h0402 && expected_slot[1] > 1,
          $sformatf("scenario: model candidates 0x%04h, channel 1 candidate in slot %0d", expected_candidates, expected_slot[1]));

    // Start the search so that a block ends just before (slow samples) or just after (fast
    // samples) the start of slot 1 in the first step. The drift of 115 cycles per step then moves
    // it across that start before the confirm step, which repeats or skips a block there. The
    // trial start runs with no threshold, because a stopped dwell keeps its candidates.
    write_reg(REG_THRESHOLD, 32'hffff_ffff);
    begin
      longint frame_cycle;
      longint latency;
      longint frame_at;
      longint block;
      longint offset;
      real cycles_per_edge;
      @(posedge vif.clk_core);
      frame_cycle = vif.cycle;
      start_search();
      pass_watch = 1'b0;
      wait_event(EV_PASS, 4 * PASS_CYCLES, seen);
      latency = stamp[EV_PASS] - frame_cycle;
      stop_search();
      write_reg(REG_THRESHOLD, 32'(threshold));
      cycles_per_edge = real'(vif.sample_half_fs) / real'(vif.core_half_fs);
      offset = (ratio > 6.0) ? PASS_CYCLES * channels[0] - 55 : PASS_CYCLES * channels[0] + 60;
      block = newest_block_at(sample_edges) + 1;
      do begin
        longint end_edge;
        block++;
        end_edge = longint'(alignment) + SAMPLES * (block + 1);
        frame_at = vif.cycle + longint'(real'(end_edge - sample_edges) * cycles_per_edge) - offset - latency;
      end while (frame_at < vif.cycle + 1000);
      wait_cycles(frame_at - vif.cycle);
      pass_log_on = 1'b1;
      start_search();
    end
    search_until_found(16'h0402, 5);

    // block count against the samples
    checks = 0;
    limit = vif.cycle + STEP_CYCLES;
    while (checks < 2 && vif.cycle < limit) begin
      bit [31:0] status;
      longint edges_start;
      longint edges_end;
      longint phase;
      phase = (sample_edges - longint'(alignment)) % SAMPLES;
      if (phase < 600 || phase > SAMPLES - 600) begin
        wait_cycles(800);
        continue;
      end
      edges_start = sample_edges;
      read_status(status);
      edges_end = sample_edges;
      if (newest_block_at(edges_start) == newest_block_at(edges_end)) begin
        check(longint'(status[31:16]) == (newest_block_at(edges_start) & 16'hffff),
              $sformatf("newest block %0d, %0d blocks of samples delivered", status[31:16], newest_block_at(edges_start)));
        checks++;
      end
      wait_cycles(6000);
    end
    check(checks > 0, "block count never compared with the sample count");
    stop_search();
    final_found_checks(16'h0402, 2);
    check_blocks(channels[0]);
    check_blocks(channels[1]);
    count_block_steps(repeated, skipped);
    $display("slots that replayed a block twice: %0d, that skipped a block: %0d", repeated, skipped);
    if (pass_gaps == 0)
      check(ratio > 6.0 ? repeated > 0 : skipped > 0, "the block end never crossed a pass start");
    check(pass_intervals > 0 && pass_min == PASS_CYCLES,
          $sformatf("pass interval from %0d to %0d cycles at clock ratio %.4f", pass_min, pass_max, ratio));
  endtask

  // scan shift
  task run_scan();
    bit [63:0] pattern [8];
    bit [7:0] seen_out [$];
    int shift_cycles;
    bit [31:0] data;

    satellites.delete();
    stream = make_stream(64'd1010);
    power_up(6.0);
    read_reg(REG_ID, data);
    check(data == ID_VALUE, "ID before scan");

    // every clock at 25 MHz
    for (int k = 0; k < 8; k++)
      pattern[k] = filler.next();
    shift_cycles = 4200;
    vif.test_mode = 1'b1;
    vif.scan_en = 1'b1;
    vif.rst_n = 1'b1;
    vif.spi_cs_n = 1'b1;
    strobe_guard = 1'b1;
    vif.shift_clocks = 1'b1;
    vif.clk_core = 1'b0;
    vif.clk_sample = 1'b0;
    vif.spi_sck = 1'b0;
    #(40.0);
    // scan_in moves 5 ns after the falling edge, which clocks the first SPI flops
    for (int n = 0; n < shift_cycles; n++) begin
      #(5.0);
      for (int k = 0; k < 8; k++)
        vif.scan_in[k] = (n < 64) ? pattern[k][63 - n] : 1'b0;
      #(14.0);
      seen_out.push_back(scan_out_level);
      #(1.0);
      vif.clk_core = 1'b1;
      vif.clk_sample = 1'b1;
      vif.spi_sck = 1'b1;
      #(20.0);
      vif.clk_core = 1'b0;
      vif.clk_sample = 1'b0;
      vif.spi_sck = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      int delay;
      delay = -1;
      for (int start = 0; start + 64 <= shift_cycles && delay < 0; start++) begin
        bit match;
        match = 1'b1;
        for (int n = 0; n < 64 && match; n++)
          if (seen_out[start + n][k] != pattern[k][63 - n])
            match = 1'b0;
        if (match)
          delay = start;
      end
      if (delay < 0)
        fail($sformatf("scan chain %0d: pattern never reached scan_out[%0d] within %0d shifts", k, k, shift_cycles));
      else
        $display("scan chain %0d: %0d flops", k, delay);
    end

    // back to functional mode
    vif.shift_clocks = 1'b0;
    vif.test_mode = 1'b0;
    vif.scan_en = 1'b0;
    vif.scan_in = '0;
    power_up(6.0);
    read_reg(REG_ID, data);
    check(data == ID_VALUE, "ID after scan");
    check_reset_values("after scan shift");
  endtask

  // run selection
  task main();
    errors = 0;
    notes = 0;
    spi_gap = CS_HIGH_MIN_NS;
    vif.rst_n = 1'b0;
    vif.spi_cs_n = 1'b1;
    vif.spi_sck = 1'b0;
    vif.spi_mosi = 1'b0;
    vif.test_mode = 1'b0;
    vif.scan_en = 1'b0;
    vif.scan_in = '0;
    vif.sample_i = 2'b00;
    vif.sample_q = 2'b00;
    dwell_n = 1;
    lane_limit = 0;
    sample_edges = 0;
    switch_edge = -1;
    stream_base = 0;
    strobe_seen = '0;
    strobe_guard = 1'b1;
    pass_watch = 1'b0;
    pass_last = -1;
    pass_min = 0;
    pass_max = 0;
    pass_intervals = 0;
    pass_gaps = 0;
    pass_log_on = 1'b0;
    pass_edges.delete();
    gap_free = 1'b0;
    last_word_stamp = 0;
    last_word_open = 1'b0;
    energy_max = 0;
    energy_intervals = 0;
    update_max = 0;
    update_intervals = 0;
    strobe_reports = 0;
    peak_queue.delete();
    aligned = 1'b0;
    alignment = 0;
    start_latency = 0;
    clock_regs = blank_clock();
    clock_block = 0;
    noise_bias = 0;
    noise_drift = 0;
    threshold = 0;
    irq_mask = '0;
    found_seen = '0;
    updates_checked = 0;
    expected_candidates = '0;
    first_reference = 0;
    first_regs = blank_clock();
    foreach (loaded[ch]) begin
      loaded[ch] = blank_channel();
      stored[ch] = blank_channel();
      results[ch] = blank_result();
      expected_code[ch] = 0;
      expected_slot[ch] = 0;
      expected_doppler[ch] = 0;
      expected_energy[ch] = 0;
    end
    satellites.delete();
    release_edge = 0;
    release_cycle = 0;
    foreach (toggles[k]) begin
      toggles[k] = 0;
      stamp[k] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.6806;
    vif.core_half_fs = 100 * longint'(period_ns * 5000.0);
    set_sample_ratio(6.0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("dwell=%d", requested_dwell))
      requested_dwell = 1;
    $timeformat(-9, 0, "", 0);
    filler = new(64'd7);
    lanes = new();
    walker = new();
    model_self_check();
    $display("run %s, core clock %.4f ns", test_name, real'(vif.core_half_fs) * 2.0 / 1.0e6);
    fork
      drive_samples();
      watch_strobes();
      watchdog();
    join_none
    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "spi": run_spi();
      "resets": run_resets();
      "bist": run_bist();
      "ellipse": run_ellipse();
      "update": run_update();
      "ratio": run_ratio();
      "scan": run_scan();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  endtask

  task watchdog();
    real limit_ms;
    if (!$value$plusargs("watchdog_ms=%f", limit_ms))
      limit_ms = (test_name == "ellipse") ? 36.0 : (test_name == "spi") ? 25.0 : 12.0;
    #(limit_ms * 1.0e6);
    fail($sformatf("watchdog: run %s still going after %.1f ms", test_name, limit_ms));
    finish_run();
  endtask

  task finish_run();
    if (pass_gaps > 0)
      $display("%0d passes started late, the longest interval %0d cycles", pass_gaps, pass_max);
    $display("run %s: %0d errors, %0d notes, %0d core cycles", test_name, errors, notes, vif.cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function new(virtual kladno_pins pins);
    vif = pins;
  endfunction

  // chip outputs
  logic miso_level;
  logic irq_level;
  logic [7:0] scan_out_level;

  function void observe(logic miso, logic interrupt, logic [7:0] strobes);
    miso_level = miso;
    irq_level = interrupt;
    scan_out_level = strobes;
  endfunction

endclass

module kladno_tb;
  kladno_pins pins ();
  kladno_bench bench;
  wire spi_miso;
  wire irq;
  wire [7:0] scan_out;

  // Chip outputs go straight to the bench object. Verilator re-evaluates on every write of a
  // virtual interface member, and with spi_miso floating the interface never settles.
  always @(spi_miso or irq or scan_out)
    if (bench != null)
      bench.observe(spi_miso, irq, scan_out);

  // Inputs reach the chip through processes of this module. Verilator evaluated
  // netlist logic fed only by interface members, which the bench class writes,
  // once at start-up, so the test-mode reset of the SPI block stayed asserted.
  logic clk_core_pin;
  logic clk_sample_pin;
  logic [1:0] sample_i_pin;
  logic [1:0] sample_q_pin;
  logic rst_n_pin;
  logic spi_sck_pin;
  logic spi_cs_n_pin;
  logic spi_mosi_pin;
  logic [7:0] scan_in_pin;
  logic scan_en_pin;
  logic test_mode_pin;

  always begin
    clk_core_pin = pins.clk_core;
    @(pins.clk_core);
  end

  always begin
    clk_sample_pin = pins.clk_sample;
    @(pins.clk_sample);
  end

  always begin
    sample_i_pin = pins.sample_i;
    @(pins.sample_i);
  end

  always begin
    sample_q_pin = pins.sample_q;
    @(pins.sample_q);
  end

  always begin
    rst_n_pin = pins.rst_n;
    @(pins.rst_n);
  end

  always begin
    spi_sck_pin = pins.spi_sck;
    @(pins.spi_sck);
  end

  always begin
    spi_cs_n_pin = pins.spi_cs_n;
    @(pins.spi_cs_n);
  end

  always begin
    spi_mosi_pin = pins.spi_mosi;
    @(pins.spi_mosi);
  end

  always begin
    scan_in_pin = pins.scan_in;
    @(pins.scan_in);
  end

  always begin
    scan_en_pin = pins.scan_en;
    @(pins.scan_en);
  end

  always begin
    test_mode_pin = pins.test_mode;
    @(pins.test_mode);
  end

  kladno_chip dut (
    .clk_core(clk_core_pin),
    .clk_sample(clk_sample_pin),
    .sample_i(sample_i_pin),
    .sample_q(sample_q_pin),
    .rst_n(rst_n_pin),
    .spi_sck(spi_sck_pin),
    .spi_cs_n(spi_cs_n_pin),
    .spi_mosi(spi_mosi_pin),
    .spi_miso(spi_miso),
    .irq(irq),
    .scan_in(scan_in_pin),
    .scan_en(scan_en_pin),
    .scan_out(scan_out),
    .test_mode(test_mode_pin)
  );

  initial begin
    bench = new(pins);
    bench.observe(spi_miso, irq, scan_out);
    bench.main();
  end
endmodule
