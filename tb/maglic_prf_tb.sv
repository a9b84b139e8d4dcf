// ============================================================================
// maglic_prf_tb.sv - self-checking testbench of the peak refiner
// ============================================================================

`timescale 1ns / 1ps

module maglic_prf_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_CASES  = 256;
  localparam int CASE_WORDS = 263;
  localparam int BANKS      = 8;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONFIG     = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h08;
  localparam logic [7:0] ADDR_STATUS     = 8'h0C;
  localparam logic [7:0] ADDR_PEAKS      = 8'h10;
  localparam logic [7:0] ADDR_RECORDS    = 8'h14;
  localparam logic [7:0] ADDR_ERRORS     = 8'h18;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h1C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5052_4601;

  // Event kinds, also the counter index of the register model
  localparam int EVENT_PEAK   = 0;
  localparam int EVENT_RECORD = 1;
  localparam int EVENT_ERROR  = 2;
  localparam int COUNTER_IRQ  = 3;

  // Latencies from the interface description, with one cycle of sampling
  // slack where an event and a read cross domains.
  localparam int EVENT_WINDOW_REG_CYCLES = 8;
  localparam int READY_RELEASE_CYCLES    = 4;
  localparam int READY_LOW_AFTER_RESET   = 32;
  localparam int READY_HIGH_AFTER_RESET  = 41;
  localparam int RESET_SYNC_EDGES        = 2;
  localparam int REG_ACK_CYCLE           = 2;
  localparam int REG_PORT_OPEN_EDGE      = 4;
  localparam int CONFIG_SEND_REG_CYCLES  = 32;
  localparam int CORE_STARTUP_CYCLES     = 40;

  // Packet shapes
  localparam int PACKET_GOOD         = 0;
  localparam int PACKET_EARLY_LAST   = 1;
  localparam int PACKET_MISSING_LAST = 2;

  // Target ready patterns
  localparam int TREADY_ON     = 0;
  localparam int TREADY_OFF    = 1;
  localparam int TREADY_RANDOM = 2;
  localparam int TREADY_MIXED  = 3;
  localparam int TREADY_COUNT  = 4;
  localparam int TREADY_TOGGLE = 5;

  typedef struct packed {
    logic [3:0]  limit;
    logic [15:0] threshold;
  } config_t;

  typedef struct {
    logic [31:0] data;
    logic        last;
    int          packet;
  } beat_t;

  typedef struct {
    int         shape;
    int         case_index;
    logic [7:0] tag;
    logic [7:0] bin;
    int         config_count;
    config_t    config0;
    config_t    config1;
  } packet_t;

  typedef struct {
    int          packet;
    logic [7:0]  tag;
    int          case_index;
    logic [7:0]  bin;
    int          config_count;
    config_t     config0;
    config_t     config1;
    int          records_seen;
    logic [1:0]  config_pass;
    logic [63:0] first_record;
    real         done_ns;
  } peak_t;

  typedef struct {
    int          kind;
    real         time_ns;
  } event_t;

  typedef struct {
    int          id;
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int          gap;
  } reg_op_t;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  int    seed;
  real   core_period_ns;
  real   reg_period_ns;
  real   reg_phase_ns;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        snap_tvalid;
  logic        snap_tready;
  logic [31:0] snap_tdata;
  logic        snap_tlast;
  logic        tgt_tvalid;
  logic        tgt_tready;
  logic [63:0] tgt_tdata;
  logic        tgt_tlast;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.5;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock starts at an unrelated phase so that its edges drift
  // across the core clock's.
  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 20.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns))
      reg_phase_ns = 3.718281;
    clk_reg = 1'b0;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  maglic_prf dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .snap_tvalid (snap_tvalid),
    .snap_tready (snap_tready),
    .snap_tdata  (snap_tdata),
    .snap_tlast  (snap_tlast),
    .tgt_tvalid  (tgt_tvalid),
    .tgt_tready  (tgt_tready),
    .tgt_tdata   (tgt_tdata),
    .tgt_tlast   (tgt_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (error_count >= 30) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Test cases from the model
  // ==========================================================================

  logic [31:0] case_words [0:1 + MAX_CASES * CASE_WORDS - 1];
  int          case_count;

  function automatic logic [31:0] case_word(int index, int offset);
    return case_words[1 + index * CASE_WORDS + offset];
  endfunction

  function automatic config_t case_config(int index);
    logic [31:0] word = case_word(index, 0);
    return {word[19:16], word[15:0]};
  endfunction

  function automatic int case_record_count(int index);
    return int'(case_word(index, 258));
  endfunction

  function automatic logic [63:0] case_record(int index, int record);
    return {case_word(index, 259 + 2 * record), case_word(index, 260 + 2 * record)};
  endfunction

  function automatic int case_quality(int index);
    logic [63:0] record = case_record(index, 0);
    return int'(record[9:7]);
  endfunction

  function automatic int case_iterations(int index);
    logic [63:0] record = case_record(index, 0);
    return int'(record[3:0]);
  endfunction

  function automatic int limit_effective(logic [3:0] limit);
    return (limit == 4'd0 || limit > 4'd8) ? 8 : int'(limit);
  endfunction

  function automatic bit same_effect(config_t a, config_t b);
    return limit_effective(a.limit) == limit_effective(b.limit) && a.threshold == b.threshold;
  endfunction

  // A case whose own run reached at least the given number of iterations
  // without stopping on a bad signal.
  function automatic int find_case(int min_iterations, int records, int skip);
    int found = 0;
    for (int index = 0; index < case_count; index++) begin
      if (case_quality(index) > 3)
        continue;
      if (case_iterations(index) < min_iterations)
        continue;
      if (records != 0 && case_record_count(index) != records)
        continue;
      if (found == skip)
        return index;
      found++;
    end
    return -1;
  endfunction

  // The case with the same snapshot run with the given settings, if the
  // file has one, so that its records can be compared bit for bit
  function automatic int variant_of(int index, config_t settings);
    for (int other = 0; other < case_count; other++) begin
      bit same = case_config(other) == settings && case_word(other, 1) % 256 == case_word(index, 1) % 256;
      for (int k = 2; k < 258 && same; k++)
        if (case_word(other, k) != case_word(index, k))
          same = 0;
      if (same)
        return other;
    end
    return index;
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/cases.hex", case_words);
    case_count = int'(case_words[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      fail($sformatf("case file holds %0d cases, expected 1 to %0d", case_count, MAX_CASES));
      case_count = 0;
      finish_run();
    end
    for (int index = 0; index < case_count; index++) begin
      int records = case_record_count(index);
      if (records < 1 || records > 2)
        fail($sformatf("case %0d has %0d records", index, records));
    end
    note($sformatf("%0d cases loaded", case_count));
  endtask

  // ==========================================================================
  // Event log and core-side state
  // ==========================================================================

  event_t events [$];
  real    core_reset_from_ns [$];
  real    core_reset_to_ns [$];
  real    core_assert_ns  = 0.0;
  real    core_release_ns = 0.0;
  int     core_cycle = 0;
  int     cycles_since_core_release = 0;
  int     cycles_since_bank_release = 1000;
  int     cycles_since_packet_end   = 1000;

  // Bank and parser state as the specification lets the bench infer it
  int     held_banks    = 0;
  bit     discarding    = 0;
  int     beat_index    = 0;
  int     current_packet = -1;
  int     descriptors_accepted = 0;

  function automatic void log_event(int kind);
    event_t entry;
    entry.kind    = kind;
    entry.time_ns = $realtime;
    events.push_back(entry);
  endfunction

  // ==========================================================================
  // Snapshot stream master
  // ==========================================================================

  beat_t   snap_queue [$];
  packet_t packets [$];
  bit      snap_holding = 0;
  int      snap_gap_percent = 0;
  logic [7:0] next_tag = 8'h01;
  config_t bench_config = {4'd8, 16'd16};

  function automatic int new_packet(int shape, int case_index, int config_count,
                                    config_t config0, config_t config1);
    packet_t packet;
    packet.shape        = shape;
    packet.case_index   = case_index;
    packet.tag          = next_tag;
    packet.bin          = case_index >= 0 ? case_word(case_index, 1) & 32'hFF : 8'($urandom);
    packet.config_count = config_count;
    packet.config0      = config0;
    packet.config1      = config1;
    next_tag = next_tag + 8'd1;
    if (next_tag == 8'h00)
      next_tag = 8'h01;
    packets.push_back(packet);
    return packets.size() - 1;
  endfunction

  function automatic void push_beat(logic [31:0] data, logic last, int packet);
    beat_t beat;
    beat.data   = data;
    beat.last   = last;
    beat.packet = packet;
    snap_queue.push_back(beat);
  endfunction

  // Descriptor bits 31:16 are ignored by the block, so they carry noise.
  function automatic void push_packet(int packet, int cut);
    packet_t info = packets[packet];
    logic [31:0] descriptor = {16'($urandom), info.tag, info.bin};
    int samples;
    case (info.shape)
      PACKET_EARLY_LAST:   samples = cut;
      PACKET_MISSING_LAST: samples = 256 + cut;
      default:             samples = 256;
    endcase
    push_beat(descriptor, samples == 0, packet);
    for (int n = 0; n < samples; n++) begin
      logic [31:0] sample = (info.case_index >= 0 && n < 256) ? case_word(info.case_index, 2 + n)
                                                               : $urandom;
      push_beat(sample, n == samples - 1 && (info.shape != PACKET_MISSING_LAST || n >= 256), packet);
    end
  endfunction

  // A well-formed packet of a case, expected to run with the given settings
  function automatic int send_case_with(int case_index, int config_count,
                                        config_t config0, config_t config1);
    int packet = new_packet(PACKET_GOOD, case_index, config_count, config0, config1);
    push_packet(packet, 0);
    return packet;
  endfunction

  function automatic int send_case(int case_index);
    return send_case_with(case_index, 1, bench_config, bench_config);
  endfunction

  // Malformed packets: tlast after `cut` samples (0 puts it on the
  // descriptor), or missing on sample 256 with `cut` beats more.
  function automatic int send_malformed(int shape, int cut);
    int packet = new_packet(shape, -1, 0, bench_config, bench_config);
    push_packet(packet, cut);
    return packet;
  endfunction

  always @(negedge clk_core) begin
    if (!snap_holding && snap_queue.size() > 0)
      if ($urandom_range(99) >= snap_gap_percent)
        snap_holding = 1;
    if (snap_holding) begin
      snap_tvalid = 1'b1;
      snap_tdata  = snap_queue[0].data;
      snap_tlast  = snap_queue[0].last;
    end else begin
      snap_tvalid = 1'b0;
      snap_tdata  = $urandom;
      snap_tlast  = 1'($urandom);
    end
  end

  // ==========================================================================
  // Scoreboard keyed by tag
  // ==========================================================================

  peak_t      peaks_by_tag [int];
  int         peak_order [$];
  peak_t      finished [$];
  int         exact_peaks = 0;
  int         records_accepted = 0;
  logic [63:0] last_record = '0;
  logic       last_record_last = 1'b0;

  function automatic logic [63:0] expected_record(peak_t peak, int index);
    logic [63:0] record = case_record(peak.case_index, index);
    record[63:56] = peak.tag;
    return record;
  endfunction

  function automatic bit exact_config(peak_t peak, config_t settings);
    if (peak.case_index < 0)
      return 0;
    return case_quality(peak.case_index) == 4 || same_effect(settings, case_config(peak.case_index));
  endfunction

  // Whether a record can come from the peak's case run with the given settings.
  // With threshold 0 a peak never converges, so its iteration count is its
  // limit unless it diverges, and up to its case's own count it repeats the
  // case's iterations exactly.
  function automatic bit record_fits(peak_t peak, int index, logic [63:0] record, config_t settings);
    int limit      = limit_effective(settings.limit);
    int quality    = int'(record[9:7]);
    int iterations = int'(record[3:0]);
    if (exact_config(peak, settings))
      return record === expected_record(peak, index);
    if (peak.case_index >= 0) begin
      if ((quality == 4) != (case_quality(peak.case_index) == 4))
        return 0;
      if (settings.threshold == 16'd0 && case_quality(peak.case_index) <= 3 &&
          limit <= case_iterations(peak.case_index))
        return iterations == limit && (quality == 2 || quality == 3);
    end
    case (quality)
      4:       return iterations == 0;
      5:       return iterations <= limit;
      2, 3:    return iterations == limit;
      default: return settings.threshold != 16'd0 && iterations >= 1 && iterations <= limit;
    endcase
  endfunction

  function automatic int range_distance(logic [17:0] range, logic [7:0] bin);
    logic [17:0] difference = range - {bin, 10'd0};
    return int'($signed(difference));
  endfunction

  function automatic void push_peak(int packet);
    packet_t info = packets[packet];
    peak_t   peak;
    peak.packet       = packet;
    peak.tag          = info.tag;
    peak.case_index   = info.case_index;
    peak.bin          = info.bin;
    peak.config_count = info.config_count;
    peak.config0      = info.config0;
    peak.config1      = info.config1;
    peak.records_seen = 0;
    peak.config_pass  = 2'b11;
    peak.first_record = '0;
    peak.done_ns      = 0.0;
    if (peaks_by_tag.exists(int'(info.tag)))
      fail($sformatf("bench reused tag %02h while it was outstanding", info.tag));
    peaks_by_tag[int'(info.tag)] = peak;
    peak_order.push_back(int'(info.tag));
  endfunction

  function automatic void check_record(logic [63:0] record, logic last);
    int    tag        = int'(record[63:56]);
    int    quality    = int'(record[9:7]);
    int    iterations = int'(record[3:0]);
    bit    two        = record[4];
    int    index;
    peak_t peak;
    string text = $sformatf("record %016h last %0d", record, last);

    records_accepted++;
    log_event(EVENT_RECORD);
    if (peak_order.size() == 0) begin
      fail($sformatf("%s arrived with no peak outstanding", text));
      return;
    end
    if (!peaks_by_tag.exists(tag)) begin
      fail($sformatf("%s carries unknown tag %02h (expected %02h)", text, tag, peak_order[0]));
      return;
    end
    if (tag != peak_order[0])
      fail($sformatf("%s out of order: tag %02h before %02h", text, tag, peak_order[0]));
    peak  = peaks_by_tag[tag];
    index = peak.records_seen;

    // Format rules
    if (record[6] !== 1'b0)
      fail($sformatf("%s: reserved quality bit set", text));
    if (int'(record[5]) != index)
      fail($sformatf("%s: target index %0d, expected %0d", text, record[5], index));
    if (quality > 5)
      fail($sformatf("%s: unused quality code %0d", text, quality));
    if (two != (quality == 0 || quality == 2))
      fail($sformatf("%s: two-target bit disagrees with quality %0d", text, quality));
    if (last != (!two || index == 1))
      fail($sformatf("%s: tlast wrong for record %0d of a %0s-target peak", text, index, two ? "two" : "one"));
    if (index == 1 && !peak.first_record[4])
      fail($sformatf("%s: second record after a one-target record", text));
    if (index == 1 && record[9:7] != peak.first_record[9:7])
      fail($sformatf("%s: quality differs from the first record's", text));
    if (iterations > 8)
      fail($sformatf("%s: %0d iterations", text, iterations));
    if (quality == 4 && (record[55:38] != {peak.bin, 10'd0} || record[37:10] != '0 || iterations != 0))
      fail($sformatf("%s: no-signal record is not bin, 0, 0, 0", text));
    if (range_distance(record[55:38], peak.bin) > 1536 || range_distance(record[55:38], peak.bin) < -1536)
      fail($sformatf("%s: range outside bin %0d plus or minus 1.5 bins", text, peak.bin));
    if (index == 1 && peak.bin > 8'd1 && peak.bin < 8'd254 && record[55:38] < peak.first_record[55:38])
      fail($sformatf("%s: second record lies below the first", text));

    // Content under each setting the peak may have run with
    if (!record_fits(peak, index, record, peak.config0))
      peak.config_pass[0] = 1'b0;
    if (peak.config_count < 2 || !record_fits(peak, index, record, peak.config1))
      peak.config_pass[1] = 1'b0;
    if (index == 0)
      peak.first_record = record;
    peak.records_seen++;

    if (last || index == 1) begin
      if (peak.config_pass == 2'b00) begin
        string expected = "";
        if (exact_config(peak, peak.config0))
          for (int r = 0; r < case_record_count(peak.case_index); r++)
            expected = {expected, $sformatf(" %016h", expected_record(peak, r))};
        fail($sformatf("peak %02h (case %0d, limit %0d threshold %0d%0s): records %016h %016h do not fit;%0s%0s",
                       peak.tag, peak.case_index, peak.config0.limit, peak.config0.threshold,
                       peak.config_count > 1 ? $sformatf(" or limit %0d threshold %0d", peak.config1.limit,
                                                         peak.config1.threshold) : "",
                       peak.first_record, index == 1 ? record : 64'd0,
                       expected == "" ? " iterations or quality wrong" : " expected", expected));
      end else if (peak.config_pass[0] && exact_config(peak, peak.config0))
        exact_peaks++;
      if (peak.config_count > 1 && peak.config_pass != 2'b00)
        note($sformatf("peak %02h ran with limit %0d", peak.tag,
                       peak.config_pass[0] ? peak.config0.limit : peak.config1.limit));
      peak.done_ns = $realtime;
      finished.push_back(peak);
      peaks_by_tag.delete(tag);
      void'(peak_order.pop_front());
      cycles_since_bank_release = 0;
      held_banks--;
    end else
      peaks_by_tag[tag] = peak;
  endfunction

  // ==========================================================================
  // Target stream slave
  // ==========================================================================

  int tready_mode    = TREADY_ON;
  int tready_percent = 50;
  int tready_budget  = 0;
  int tready_phase_left = 0;
  int tready_phase   = 0;
  int tready_pulse_gap = 0;

  // Coverage of the ready patterns
  int stall_cycles       = 0;
  int longest_stall      = 0;
  int long_stall_ends    = 0;
  int pulse_transfers    = 0;
  int ready_101_patterns = 0;
  logic [2:0] ready_history = '0;
  logic [2:0] valid_history = '0;

  function automatic logic mixed_tready();
    if (tready_phase_left == 0) begin
      tready_phase = $urandom_range(3);
      case (tready_phase)
        0:       tready_phase_left = $urandom_range(3000, 1000);
        1:       tready_phase_left = $urandom_range(400, 100);
        2:       tready_phase_left = $urandom_range(600, 200);
        default: tready_phase_left = $urandom_range(300, 50);
      endcase
    end
    tready_phase_left--;
    case (tready_phase)
      0: return 1'b0;
      1: begin
        if (tready_pulse_gap == 0) begin
          tready_pulse_gap = $urandom_range(1) ? 1 : $urandom_range(4, 2);
          return 1'b1;
        end
        tready_pulse_gap--;
        return 1'b0;
      end
      2: return 1'($urandom_range(1));
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk_core) begin
    case (tready_mode)
      TREADY_ON:     tgt_tready = 1'b1;
      TREADY_OFF:    tgt_tready = 1'b0;
      TREADY_RANDOM: tgt_tready = $urandom_range(99) < tready_percent;
      TREADY_COUNT:  tgt_tready = tready_budget > 0;
      TREADY_TOGGLE: tgt_tready = !tgt_tready;
      default:       tgt_tready = mixed_tready();
    endcase
  end

  // Checked in every cycle. While tvalid is low, tdata and tlast keep the
  // last record, and while a record is stalled all three hold.
  logic        previous_stalled = 1'b0;
  logic [63:0] previous_data    = '0;
  logic        previous_last    = 1'b0;

  function automatic void check_target();
    bit transfer;
    if (!rst_core_n) begin
      if (tgt_tvalid !== 1'b0 || tgt_tdata !== 64'd0 || tgt_tlast !== 1'b0)
        fail($sformatf("target outputs not cleared in core reset: valid %b last %b data %016h",
                       tgt_tvalid, tgt_tlast, tgt_tdata));
      previous_stalled = 1'b0;
      return;
    end
    if (tgt_tvalid !== 1'b0 && tgt_tvalid !== 1'b1)
      fail("tgt_tvalid unknown");
    if (previous_stalled &&
        (tgt_tvalid !== 1'b1 || tgt_tdata !== previous_data || tgt_tlast !== previous_last))
      fail($sformatf("target record changed while stalled: %016h/%b to valid %b %016h/%b",
                     previous_data, previous_last, tgt_tvalid, tgt_tdata, tgt_tlast));
    if (tgt_tvalid === 1'b0 && (tgt_tdata !== last_record || tgt_tlast !== last_record_last))
      fail($sformatf("target data %016h/%b while idle, last record was %016h/%b",
                     tgt_tdata, tgt_tlast, last_record, last_record_last));

    transfer = tgt_tvalid === 1'b1 && tgt_tready === 1'b1;
    valid_history = {valid_history[1:0], tgt_tvalid === 1'b1};
    ready_history = {ready_history[1:0], tgt_tready === 1'b1};
    if (tgt_tvalid === 1'b1 && !tgt_tready) begin
      stall_cycles++;
      if (stall_cycles > longest_stall)
        longest_stall = stall_cycles;
    end
    if (transfer) begin
      if (stall_cycles >= 1000)
        long_stall_ends++;
      if (ready_history[1] == 1'b0 && stall_cycles > 0)
        pulse_transfers++;
      if (ready_history == 3'b101 && valid_history[2])
        ready_101_patterns++;
      stall_cycles = 0;
      if (tready_mode == TREADY_COUNT)
        tready_budget--;
      check_record(tgt_tdata, tgt_tlast);
      last_record      = tgt_tdata;
      last_record_last = tgt_tlast;
    end
    previous_stalled = tgt_tvalid === 1'b1 && tgt_tready !== 1'b1;
    previous_data    = tgt_tdata;
    previous_last    = tgt_tlast;
  endfunction

  // ==========================================================================
  // Snapshot acceptance
  // ==========================================================================

  // snap_tready is low in reset and its start-up, and otherwise only where
  // eight packets are held: at a descriptor, and for a ninth descriptor
  // taken just after a tlast, until its first sample. It may lag a release
  // of a place by a few cycles.
  function automatic void check_snap_ready();
    // In test mode the reset pin bypasses the synchronizer's two edges.
    int low_after_reset = test_mode ? READY_LOW_AFTER_RESET - RESET_SYNC_EDGES : READY_LOW_AFTER_RESET;
    if (!rst_core_n || cycles_since_core_release <= low_after_reset) begin
      if (snap_tready !== 1'b0)
        fail($sformatf("snap_tready high %0s", rst_core_n ? $sformatf("%0d cycles after core reset",
                       cycles_since_core_release) : "in core reset"));
      return;
    end
    if (cycles_since_core_release < READY_HIGH_AFTER_RESET)
      return;
    if (snap_tready !== 1'b0 && snap_tready !== 1'b1) begin
      fail("snap_tready unknown");
      return;
    end
    if (beat_index >= 2 || discarding) begin
      if (!snap_tready)
        fail($sformatf("snap_tready low inside a packet (beat %0d, discarding %0d)", beat_index, discarding));
    end else if (beat_index == 1 && held_banks > BANKS) begin
      if (snap_tready)
        fail("snap_tready high before the first sample of a ninth packet");
    end else if (beat_index == 0 && held_banks >= BANKS) begin
      if (snap_tready && cycles_since_packet_end > 1)
        fail($sformatf("snap_tready high at a descriptor with %0d packets held", held_banks));
    end else if (cycles_since_bank_release >= READY_RELEASE_CYCLES && !snap_tready)
      fail($sformatf("snap_tready low with %0d packets held (beat %0d)", held_banks, beat_index));
  endfunction

  function automatic void drop_packet(bit discard_rest);
    log_event(EVENT_ERROR);
    held_banks--;
    cycles_since_bank_release = 0;
    cycles_since_packet_end   = 0;
    beat_index  = 0;
    discarding  = discard_rest;
    if (packets[current_packet].shape == PACKET_GOOD)
      fail($sformatf("bench: well-formed packet %0d parsed as malformed", current_packet));
  endfunction

  function automatic void take_snap_beat();
    beat_t beat = snap_queue.pop_front();
    snap_holding = 0;
    if (discarding) begin
      if (beat.last) begin
        discarding  = 0;
        cycles_since_packet_end = 0;
      end
      return;
    end
    if (beat_index == 0) begin
      held_banks++;
      descriptors_accepted++;
      current_packet = beat.packet;
      if (beat.last)
        drop_packet(0);
      else
        beat_index = 1;
    end else if (beat_index < 256) begin
      if (beat.last)
        drop_packet(0);
      else
        beat_index++;
    end else if (beat.last) begin
      beat_index  = 0;
      cycles_since_packet_end = 0;
      log_event(EVENT_PEAK);
      if (packets[current_packet].shape != PACKET_GOOD)
        fail($sformatf("bench: malformed packet %0d parsed as well-formed", current_packet));
      push_peak(current_packet);
    end else
      drop_packet(1);
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (cycles_since_core_release < 1_000_000)
      cycles_since_core_release++;
    if (cycles_since_bank_release < 1_000_000)
      cycles_since_bank_release++;
    if (cycles_since_packet_end < 1_000_000)
      cycles_since_packet_end++;
    check_snap_ready();
    if (rst_core_n && snap_tvalid && snap_tready === 1'b1)
      take_snap_beat();
    check_target();
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  reg_op_t     reg_queue [$];
  reg_op_t     reg_current;
  bit          reg_open = 0;
  bit          reg_open_early = 0;
  int          reg_open_cycles = 0;
  int          cycles_since_reg_release = 0;
  int          reg_idle_cycles = 0;
  int          reg_next_id = 1;
  int          reg_done_id = 0;
  logic [31:0] reg_results [int];
  int          back_to_back_accesses = 0;
  int          gapped_accesses = 0;

  // Register model
  logic [3:0]  model_limit      = 4'd8;
  logic [15:0] model_threshold  = 16'd16;
  logic        model_irq_enable = 1'b0;
  real         irq_enable_ns    = 0.0;
  real         clear_lo_ns [4]  = '{0.0, 0.0, 0.0, 0.0};
  real         clear_hi_ns [4]  = '{0.0, 0.0, 0.0, 0.0};
  real         config_activity_ns = 0.0;
  real         reg_assert_ns  = 0.0;
  real         reg_release_ns = 0.0;

  function automatic real event_window_ns();
    return EVENT_WINDOW_REG_CYCLES * reg_period_ns;
  endfunction

  function automatic bit in_core_reset_window(real time_ns);
    real window = event_window_ns();
    foreach (core_reset_from_ns[i])
      if (time_ns >= core_reset_from_ns[i] - window && time_ns <= core_reset_to_ns[i] + window)
        return 1;
    return 0;
  endfunction

  // Bounds of a counter at a given time. The low bound counts the events
  // surely seen since its last clear, the high bound every event that may
  // have been.
  function automatic void count_bounds(int counter, real time_ns, output int low, output int high);
    int  kind   = counter == COUNTER_IRQ ? EVENT_ERROR : counter;
    real window = event_window_ns();
    low  = 0;
    high = 0;
    foreach (events[i]) begin
      if (events[i].kind != kind || events[i].time_ns <= clear_lo_ns[counter] || events[i].time_ns > time_ns)
        continue;
      high++;
      if (events[i].time_ns > clear_hi_ns[counter] && events[i].time_ns < time_ns - window &&
          !in_core_reset_window(events[i].time_ns))
        low++;
    end
  endfunction

  function automatic int counter_index(logic [7:0] addr);
    case (addr)
      ADDR_PEAKS:      return EVENT_PEAK;
      ADDR_RECORDS:    return EVENT_RECORD;
      ADDR_ERRORS:     return EVENT_ERROR;
      ADDR_IRQ_STATUS: return COUNTER_IRQ;
      default:         return -1;
    endcase
  endfunction

  function automatic void check_read(reg_op_t op, logic [31:0] data);
    real   now = $realtime;
    int    low, high;
    int    counter = counter_index(op.addr);
    string text = $sformatf("read of %02h returned %08h", op.addr, data);
    case (op.addr)
      ADDR_ID:
        if (data !== ID_VALUE)
          fail($sformatf("%s, expected %08h", text, ID_VALUE));
      ADDR_CONFIG:
        if (data !== {28'd0, model_limit})
          fail($sformatf("%s, expected %08h", text, {28'd0, model_limit}));
      ADDR_THRESHOLD:
        if (data !== {16'd0, model_threshold})
          fail($sformatf("%s, expected %08h", text, {16'd0, model_threshold}));
      ADDR_STATUS: begin
        if (data[31:2] !== '0)
          fail($sformatf("%s, unused STATUS bits set", text));
        if (!rst_core_n && now - core_assert_ns > 5 * reg_period_ns && data !== 32'h3)
          fail($sformatf("%s during core reset, expected 00000003", text));
        if (rst_core_n && data[0] !== 1'b0 &&
            now - core_release_ns > CORE_STARTUP_CYCLES * core_period_ns + 6 * reg_period_ns)
          fail($sformatf("%s with the core running, bit 0 set", text));
        if (rst_core_n && data[1] !== 1'b0 &&
            now - core_release_ns > CORE_STARTUP_CYCLES * core_period_ns + (CONFIG_SEND_REG_CYCLES + 3) * reg_period_ns &&
            now - config_activity_ns > (CONFIG_SEND_REG_CYCLES + 3) * reg_period_ns)
          fail($sformatf("%s with no transfer due, bit 1 set", text));
      end
      ADDR_PEAKS, ADDR_RECORDS, ADDR_ERRORS: begin
        count_bounds(counter, now, low, high);
        if (data < low || data > high)
          fail($sformatf("%s, expected %0d to %0d", text, low, high));
      end
      ADDR_IRQ_STATUS: begin
        count_bounds(counter, now, low, high);
        if (data[31:1] !== '0 || (low > 0 && data[0] !== 1'b1) || (high == 0 && data[0] !== 1'b0))
          fail($sformatf("%s, expected bit 0 %0s", text, low > 0 ? "set" : high == 0 ? "clear" : "either"));
      end
      ADDR_IRQ_ENABLE:
        if (data !== {31'd0, model_irq_enable})
          fail($sformatf("%s, expected %08h", text, {31'd0, model_irq_enable}));
      default:
        if (data !== 32'd0)
          fail($sformatf("%s from an unused address", text));
    endcase
  endfunction

  function automatic void apply_write(reg_op_t op);
    real now = $realtime;
    int  counter = counter_index(op.addr);
    case (op.addr)
      ADDR_CONFIG: begin
        model_limit = op.wdata[3:0];
        config_activity_ns = now;
      end
      ADDR_THRESHOLD: begin
        model_threshold = op.wdata[15:0];
        config_activity_ns = now;
      end
      ADDR_PEAKS, ADDR_RECORDS, ADDR_ERRORS: begin
        clear_lo_ns[counter] = now - event_window_ns();
        clear_hi_ns[counter] = now + reg_period_ns;
      end
      ADDR_IRQ_STATUS:
        if (op.wdata[0]) begin
          clear_lo_ns[counter] = now - event_window_ns();
          clear_hi_ns[counter] = now + reg_period_ns;
        end
      ADDR_IRQ_ENABLE: begin
        model_irq_enable = op.wdata[0];
        irq_enable_ns = now;
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk_reg) begin
    if (!reg_open && reg_queue.size() > 0) begin
      if (reg_idle_cycles >= reg_queue[0].gap) begin
        reg_current = reg_queue.pop_front();
        reg_open = 1;
        reg_open_early = !rst_reg_n || cycles_since_reg_release < port_open_edge() - 1;
        reg_open_cycles = 0;
        if (reg_idle_cycles == 0)
          back_to_back_accesses++;
        else
          gapped_accesses++;
      end
    end
    if (!reg_open)
      reg_idle_cycles++;
    if (reg_open) begin
      reg_req   = 1'b1;
      reg_we    = reg_current.write;
      reg_addr  = reg_current.addr;
      reg_wdata = reg_current.wdata;
    end else begin
      reg_req   = 1'b0;
      reg_we    = 1'($urandom);
      reg_addr  = 8'($urandom);
      reg_wdata = $urandom;
    end
  end

  function automatic int port_open_edge();
    return test_mode ? REG_PORT_OPEN_EDGE - RESET_SYNC_EDGES : REG_PORT_OPEN_EDGE;
  endfunction

  // Checked in every cycle. Each access gets one acknowledge, in its third
  // cycle, and read data is zero outside the acknowledge. A request held
  // through a register reset is registered at the fourth rising edge after
  // the release, so its acknowledge is seen at the sixth.
  always @(posedge clk_reg) begin
    if (cycles_since_reg_release < 1_000_000)
      cycles_since_reg_release++;
    if (!rst_reg_n) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
        fail($sformatf("register port active in register reset: ack %b rdata %08h", reg_ack, reg_rdata));
      if (reg_irq !== 1'b0)
        fail("reg_irq high in register reset");
      reg_open_cycles = 0;
    end else begin
      if (reg_ack === 1'b1) begin
        if (!reg_open)
          fail("reg_ack with no request open");
        else begin
          if (!reg_open_early && reg_open_cycles != REG_ACK_CYCLE)
            fail($sformatf("reg_ack in cycle %0d of an access", reg_open_cycles));
          if (reg_open_early && cycles_since_reg_release != port_open_edge() + REG_ACK_CYCLE)
            fail($sformatf("reg_ack seen at edge %0d after register reset, expected edge %0d",
                           cycles_since_reg_release, port_open_edge() + REG_ACK_CYCLE));
          if (reg_current.write) begin
            if (reg_rdata !== 32'd0)
              fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
            apply_write(reg_current);
          end else
            check_read(reg_current, reg_rdata);
          reg_results[reg_current.id] = reg_rdata;
          reg_done_id = reg_current.id;
          reg_open = 0;
          reg_idle_cycles = 0;
        end
      end else begin
        if (reg_ack !== 1'b0)
          fail("reg_ack unknown");
        if (reg_rdata !== 32'd0)
          fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      end
      if (reg_open) begin
        reg_open_cycles++;
        if (!reg_open_early && reg_open_cycles == REG_ACK_CYCLE + 1)
          fail($sformatf("no acknowledge in cycle %0d of %0s of %02h", REG_ACK_CYCLE,
                         reg_current.write ? "a write" : "a read", reg_current.addr));
        if (reg_open_early && cycles_since_reg_release == port_open_edge() + REG_ACK_CYCLE)
          fail($sformatf("no acknowledge at edge %0d after register reset", cycles_since_reg_release));
        if (reg_open_cycles == 50) begin
          fail("register access never acknowledged");
          finish_run();
        end
      end
      check_irq();
    end
  end

  // reg_irq follows IRQ_STATUS and IRQ_ENABLE within a few cycles
  function automatic void check_irq();
    real now = $realtime;
    int  low, high;
    if (now - irq_enable_ns < 3 * reg_period_ns || now - reg_release_ns < 8 * reg_period_ns)
      return;
    if (!model_irq_enable) begin
      if (reg_irq !== 1'b0)
        fail("reg_irq high with IRQ_ENABLE clear");
      return;
    end
    count_bounds(COUNTER_IRQ, now - 3 * reg_period_ns, low, high);
    if (low > 0 && reg_irq !== 1'b1)
      fail("reg_irq low with an error recorded and enabled");
    count_bounds(COUNTER_IRQ, now, low, high);
    if (high == 0 && now - clear_hi_ns[COUNTER_IRQ] > 3 * reg_period_ns && reg_irq !== 1'b0)
      fail("reg_irq high with no error recorded");
  endfunction

  function automatic int reg_post(bit write, logic [7:0] addr, logic [31:0] wdata, int gap);
    reg_op_t op;
    op.id    = reg_next_id++;
    op.write = write;
    op.addr  = addr;
    op.wdata = wdata;
    op.gap   = gap;
    reg_queue.push_back(op);
    return op.id;
  endfunction

  task automatic reg_wait(int id);
    while (reg_done_id < id)
      @(reg_done_id);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] wdata);
    reg_wait(reg_post(1, addr, wdata, 0));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int id = reg_post(0, addr, 32'd0, 0);
    reg_wait(id);
    data = reg_results[id];
  endtask

  // ==========================================================================
  // Waits and resets
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(negedge clk_reg);
  endtask

  task automatic wait_stream_sent(int limit_cycles);
    int waited = 0;
    while (snap_queue.size() > 0 && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (snap_queue.size() > 0)
      fail($sformatf("snapshot stream not taken within %0d cycles (%0d beats left)", limit_cycles, snap_queue.size()));
  endtask

  task automatic wait_idle(int limit_cycles);
    int waited = 0;
    while ((snap_queue.size() > 0 || peak_order.size() > 0) && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (snap_queue.size() > 0 || peak_order.size() > 0) begin
      fail($sformatf("not idle after %0d cycles: %0d beats to send, %0d peaks outstanding",
                     limit_cycles, snap_queue.size(), peak_order.size()));
      finish_run();
    end
  endtask

  task automatic wait_records(int count, int limit_cycles);
    int waited = 0;
    while (records_accepted < count && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (records_accepted < count)
      fail($sformatf("%0d records after %0d cycles, expected %0d", records_accepted, limit_cycles, count));
  endtask

  task automatic wait_valid(int limit_cycles);
    int waited = 0;
    while (tgt_tvalid !== 1'b1 && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (tgt_tvalid !== 1'b1)
      fail($sformatf("no record within %0d cycles", limit_cycles));
  endtask

  // The reset pins change a fraction into a cycle, clear of both edges
  task automatic assert_core_reset();
    @(negedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    core_assert_ns = $realtime;
    core_reset_from_ns.push_back($realtime);
    core_reset_to_ns.push_back(1.0e12);
    held_banks     = 0;
    discarding     = 0;
    beat_index     = 0;
    last_record      = '0;
    last_record_last = 1'b0;
    peaks_by_tag.delete();
    peak_order.delete();
    // The packet being sent is cut, and one not yet started stays offered.
    if (snap_queue.size() > 0 && snap_queue[0].packet == current_packet) begin
      while (snap_queue.size() > 0 && snap_queue[0].packet == current_packet)
        void'(snap_queue.pop_front());
      snap_holding = 0;
    end
    current_packet = -1;
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    core_release_ns = $realtime;
    core_reset_to_ns[core_reset_to_ns.size() - 1] = $realtime;
    cycles_since_core_release = 0;
    config_activity_ns = $realtime;
  endtask

  task automatic assert_reg_reset();
    @(negedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b0;
    reg_assert_ns = $realtime;
    // The host is reset too, so an open access is abandoned.
    if (reg_open) begin
      reg_open = 0;
      reg_results[reg_current.id] = 'x;
      reg_done_id = reg_current.id;
    end
    model_limit      = 4'd8;
    model_threshold  = 16'd16;
    model_irq_enable = 1'b0;
    irq_enable_ns    = $realtime;
    for (int counter = 0; counter < 4; counter++) begin
      clear_lo_ns[counter] = $realtime;
      clear_hi_ns[counter] = 1.0e12;
    end
  endtask

  task automatic release_reg_reset();
    @(negedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b1;
    reg_release_ns = $realtime;
    cycles_since_reg_release = 0;
    config_activity_ns = $realtime;
    for (int counter = 0; counter < 4; counter++)
      clear_hi_ns[counter] = $realtime + 10 * reg_period_ns;
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    core_reset_from_ns.push_back(0.0);
    core_reset_to_ns.push_back(1.0e12);
    core_cycles(12);
    release_reg_reset();
    release_core_reset();
    reg_cycles(12);
  endtask

  // ==========================================================================
  // Configuration and counters
  // ==========================================================================

  // STATUS bit 1 reads clear once the core holds the values written
  task automatic wait_config_sent();
    logic [31:0] status;
    real start = $realtime;
    do
      reg_read(ADDR_STATUS, status);
    while (status[1] && $realtime - start < 2 * CONFIG_SEND_REG_CYCLES * reg_period_ns);
    if (status[1])
      fail("STATUS bit 1 still set long after the last write");
  endtask

  task automatic write_config(int limit, int threshold);
    reg_write(ADDR_THRESHOLD, 32'(threshold));
    reg_write(ADDR_CONFIG, 32'(limit));
    wait_config_sent();
    bench_config = {4'(limit), 16'(threshold)};
  endtask

  // A counter read when the block is quiet must give exactly the count
  task automatic expect_counter(logic [7:0] addr, int expected);
    logic [31:0] data;
    int low, high;
    reg_cycles(EVENT_WINDOW_REG_CYCLES + 2);
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("counter %02h reads %0d, expected %0d", addr, data, expected));
  endtask

  function automatic int events_of(int kind);
    int count = 0;
    foreach (events[i])
      if (events[i].kind == kind)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Test: every case of the model, bit for bit
  // ==========================================================================

  task automatic test_cases();
    config_t done_configs [$];
    int      expected_records = 0;
    snap_gap_percent = 3;
    tready_mode = TREADY_RANDOM;
    tready_percent = 85;
    for (int first = 0; first < case_count; first++) begin
      config_t settings = case_config(first);
      bit seen = 0;
      foreach (done_configs[i])
        if (done_configs[i] == settings)
          seen = 1;
      if (seen)
        continue;
      done_configs.push_back(settings);
      wait_idle(200_000);
      write_config(settings.limit, settings.threshold);
      note($sformatf("cases with limit %0d threshold %0d", settings.limit, settings.threshold));
      for (int index = first; index < case_count; index++)
        if (case_config(index) == settings) begin
          void'(send_case(index));
          expected_records += case_record_count(index);
        end
    end
    wait_idle(400_000);
    if (exact_peaks != case_count)
      fail($sformatf("%0d of %0d cases compared bit for bit", exact_peaks, case_count));
    expect_counter(ADDR_PEAKS, case_count);
    expect_counter(ADDR_RECORDS, expected_records);
    expect_counter(ADDR_ERRORS, 0);
  endtask

  // ==========================================================================
  // Test: random target back-pressure (R1)
  // ==========================================================================

  // Two-target peaks go first, so that records stand back to back when the
  // long stall ends and the alternating ready meets them.
  task automatic test_backpressure();
    config_t settings = case_config(0);
    int      order [$];
    int      sent = 0;
    for (int records = 2; records >= 1; records--)
      for (int index = 0; index < case_count; index++)
        if (case_config(index) == settings && case_record_count(index) == records)
          order.push_back(index);
    write_config(settings.limit, settings.threshold);
    snap_gap_percent = 10;
    tready_mode = TREADY_OFF;
    for (int k = 0; k < 12 && k < order.size(); k++) begin
      void'(send_case(order[k]));
      sent++;
    end
    wait_valid(50_000);
    core_cycles(1200);
    tready_mode = TREADY_TOGGLE;
    core_cycles(400);
    tready_mode = TREADY_MIXED;
    wait_idle(400_000);
    note($sformatf("%0d peaks, longest stall %0d cycles, %0d long stalls, %0d pulse transfers, %0d 1-0-1 patterns",
                   sent, longest_stall, long_stall_ends, pulse_transfers, ready_101_patterns));
    if (long_stall_ends == 0 || pulse_transfers == 0 || ready_101_patterns == 0)
      fail("ready patterns not all exercised: long stall, single pulse and 1-0-1 each needed");
    if (exact_peaks != sent)
      fail($sformatf("%0d of %0d peaks compared bit for bit", exact_peaks, sent));
  endtask

  // ==========================================================================
  // Test: all banks full under a long stall (R2, R4)
  // ==========================================================================

  task automatic test_banks_full();
    config_t settings = case_config(0);
    int      group [$];
    int      sent = 0;
    int      first_done, stall_start, taken, accepted;
    real     alone_ns, latency, interval, worst_interval;
    int      tag_a;

    for (int index = 0; index < case_count; index++)
      if (case_config(index) == settings)
        group.push_back(index);
    write_config(settings.limit, settings.threshold);

    // Latency of one peak alone
    tready_mode = TREADY_ON;
    void'(send_case(group[0]));
    wait_stream_sent(1000);
    alone_ns = $realtime;
    wait_idle(50_000);
    latency = (finished[finished.size() - 1].done_ns - alone_ns) / core_period_ns;
    note($sformatf("one peak takes %0.0f cycles from its last sample to its last record", latency));

    // Sixteen packets against a closed target stream
    tready_mode = TREADY_OFF;
    taken = descriptors_accepted;
    accepted = records_accepted;
    for (int packet = 0; packet < 16; packet++)
      void'(send_case(group[packet % group.size()]));
    stall_start = core_cycle;
    while (!(held_banks > BANKS || (held_banks == BANKS && beat_index == 0 && cycles_since_packet_end > 2)) &&
           core_cycle - stall_start < 5000)
      @(negedge clk_core);
    core_cycles(2);
    taken = descriptors_accepted - taken;
    if (taken != BANKS && taken != BANKS + 1)
      fail($sformatf("%0d descriptors taken before snap_tready fell, expected %0d and perhaps one more",
                     taken, BANKS));
    taken = descriptors_accepted;
    while (core_cycle - stall_start < 50_000) begin
      @(negedge clk_core);
      if (descriptors_accepted != taken) begin
        fail("a packet was taken while every bank was held");
        break;
      end
    end
    if (records_accepted != accepted)
      fail($sformatf("%0d records accepted during the stall", records_accepted - accepted));
    if (tgt_tvalid !== 1'b1)
      fail("no record waiting at the end of the stall");

    // Release and watch the backlog drain at the array's rate
    first_done = finished.size();
    tready_mode = TREADY_ON;
    wait_idle(200_000);
    worst_interval = 0.0;
    for (int k = first_done + 3; k < finished.size(); k++) begin
      interval = (finished[k].done_ns - finished[k - 1].done_ns) / core_period_ns;
      if (interval > worst_interval)
        worst_interval = interval;
    end
    note($sformatf("backlog drained, slowest interval %0.0f cycles", worst_interval));
    if (worst_interval > latency + 64)
      fail($sformatf("throughput did not recover: %0.0f cycles between peaks, one peak alone takes %0.0f",
                     worst_interval, latency));

    // Stall across the last iteration of B while C waits
    tready_mode = TREADY_ON;
    tag_a = finished.size();
    for (int packet = 0; packet < 3; packet++)
      void'(send_case(group[(packet + 1) % group.size()]));
    while (finished.size() == tag_a)
      @(negedge clk_core);
    core_cycles(worst_interval > 800.0 ? int'(worst_interval) - 400 : 400);
    tready_mode = TREADY_OFF;
    stall_start = core_cycle;
    if (peak_order.size() < 2)
      fail("stall began with fewer than two peaks left");
    core_cycles(1500);
    if (finished.size() != tag_a + 1)
      fail("a record was accepted during the stall");
    tready_mode = TREADY_ON;
    wait_idle(100_000);
    if (exact_peaks != 20)
      fail($sformatf("%0d of 20 peaks compared bit for bit", exact_peaks));
    expect_counter(ADDR_PEAKS, 20);
    expect_counter(ADDR_ERRORS, 0);
  endtask

  // ==========================================================================
  // Test: register hosts (R3)
  // ==========================================================================

  function automatic logic [7:0] random_address();
    int pick = $urandom_range(11);
    if (pick < 9)
      return 8'(pick * 4);
    return 8'($urandom_range(63, 9) * 4);
  endfunction

  // Writes keep CONFIG and THRESHOLD at the settings in force, so that the
  // peaks running meanwhile stay predictable.
  task automatic random_accesses(int count, bit keep_config);
    int last_id = 0;
    for (int k = 0; k < count; k++) begin
      logic [7:0]  addr  = random_address();
      bit          write = $urandom_range(2) == 0;
      logic [31:0] wdata = $urandom;
      int          gap   = $urandom_range(1) ? 0 : $urandom_range(4, 1);
      if (keep_config && addr == ADDR_CONFIG)
        wdata = {$urandom_range(65535) << 4, bench_config.limit};
      if (keep_config && addr == ADDR_THRESHOLD)
        wdata = {16'($urandom), bench_config.threshold};
      last_id = reg_post(write, addr, wdata, gap);
      if (reg_queue.size() > 4)
        reg_wait(last_id - 2);
    end
    reg_wait(last_id);
  endtask

  task automatic test_registers();
    config_t settings = case_config(0);
    logic [31:0] data;
    int sent = 0;

    // Reset values, and each writable register
    reg_read(ADDR_CONFIG, data);
    reg_read(ADDR_THRESHOLD, data);
    reg_read(ADDR_IRQ_ENABLE, data);
    reg_read(ADDR_IRQ_STATUS, data);
    for (int k = 0; k < 9; k++)
      reg_read(8'(k * 4), data);

    // Back-to-back write and read pairs
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_read(ADDR_ID, data);
    reg_write(ADDR_CONFIG, 32'hFFFF_FFF5);
    reg_read(ADDR_CONFIG, data);
    reg_write(ADDR_THRESHOLD, 32'h1234_ABCD);
    reg_read(ADDR_THRESHOLD, data);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_read(ADDR_IRQ_ENABLE, data);

    random_accesses(300, 0);

    // Accesses with traffic, including a dropped packet
    write_config(settings.limit, settings.threshold);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    snap_gap_percent = 5;
    tready_mode = TREADY_RANDOM;
    tready_percent = 70;
    for (int index = 0; index < case_count && sent < 3; index++)
      if (case_config(index) == settings) begin
        void'(send_case(index));
        sent++;
        if (sent == 2)
          void'(send_malformed(PACKET_EARLY_LAST, 77));
      end
    while (snap_queue.size() > 0 || peak_order.size() > 0)
      random_accesses(20, 1);
    random_accesses(40, 1);
    wait_idle(10);
    reg_write(ADDR_PEAKS, 32'h0);
    reg_write(ADDR_RECORDS, 32'h0);
    reg_write(ADDR_ERRORS, 32'h0);
    expect_counter(ADDR_PEAKS, 0);
    expect_counter(ADDR_RECORDS, 0);
    expect_counter(ADDR_ERRORS, 0);
    note($sformatf("%0d back-to-back and %0d gapped accesses", back_to_back_accesses, gapped_accesses));
    if (back_to_back_accesses < 100 || gapped_accesses < 100)
      fail("too few back-to-back or gapped accesses");
    if (exact_peaks != sent)
      fail($sformatf("%0d of %0d peaks compared bit for bit", exact_peaks, sent));
  endtask

  // ==========================================================================
  // Shared pieces of the reset tests
  // ==========================================================================

  // Peaks and records until both counts are odd, so that a Gray count
  // returned to zero would look like events.
  task automatic make_counts_odd(int case_index);
    int rounds = 0;
    while ((events_of(EVENT_PEAK) % 2 == 0 || events_of(EVENT_RECORD) % 2 == 0) && rounds < 6) begin
      void'(send_case(case_index));
      wait_idle(50_000);
      rounds++;
    end
    if (events_of(EVENT_PEAK) % 2 == 0 || events_of(EVENT_RECORD) % 2 == 0)
      fail("could not reach odd peak and record counts");
  endtask

  task automatic read_all_counters();
    logic [31:0] data;
    reg_read(ADDR_PEAKS, data);
    reg_read(ADDR_RECORDS, data);
    reg_read(ADDR_ERRORS, data);
    reg_read(ADDR_IRQ_STATUS, data);
  endtask

  // Until a packet's given sample has been taken
  task automatic wait_sample(int packet, int sample);
    while (!(current_packet == packet && beat_index > sample))
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Test: core reset alone (R5, R12)
  // ==========================================================================

  task automatic test_core_reset();
    int          deep = find_case(3, 0, 0);
    int          pair = -1;
    int          packet, id;
    logic [31:0] data;
    logic [31:0] counts [3];
    config_t     case_settings;

    for (int index = 0; index < case_count; index++)
      if (case_record_count(index) == 2 && pair < 0)
        pair = index;
    if (deep < 0 || pair < 0) begin
      fail("case file has no case with three iterations or no two-target case");
      return;
    end

    // Odd event counts, then a core reset with the block quiet
    write_config(3, 0);
    make_counts_odd(deep);
    void'(send_malformed(PACKET_EARLY_LAST, 0));
    wait_stream_sent(1000);
    reg_cycles(EVENT_WINDOW_REG_CYCLES + 2);
    reg_read(ADDR_PEAKS, counts[0]);
    reg_read(ADDR_RECORDS, counts[1]);
    reg_read(ADDR_ERRORS, counts[2]);
    assert_core_reset();
    reg_cycles(8);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS bit 0 clear during core reset");
    read_all_counters();
    release_core_reset();
    reg_cycles(2 * EVENT_WINDOW_REG_CYCLES);
    expect_counter(ADDR_PEAKS, counts[0]);
    expect_counter(ADDR_RECORDS, counts[1]);
    expect_counter(ADDR_ERRORS, counts[2]);

    // Mid-traffic reset after an even number of writes
    void'(send_case(deep));
    void'(send_case(pair));
    packet = send_case(deep);
    wait_sample(packet, 120);
    assert_core_reset();
    reg_cycles(6);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS bit 0 clear during core reset");
    // A descriptor offered through the release, and a read in its first cycle
    void'(send_case(deep));
    core_cycles(20);
    release_core_reset();
    id = reg_post(0, ADDR_STATUS, 0, 0);
    reg_wait(id);
    wait_idle(50_000);

    // Odd number of writes, then another mid-traffic reset
    reg_write(ADDR_CONFIG, 32'd2);
    wait_config_sent();
    bench_config = {4'd2, 16'd0};
    void'(send_case(deep));
    packet = send_case(pair);
    wait_sample(packet, 30);
    assert_core_reset();
    core_cycles(40);
    release_core_reset();
    @(negedge clk_core);
    void'(send_case(deep));
    wait_idle(50_000);

    // A write during core reset is sent once the core is back
    assert_core_reset();
    reg_write(ADDR_CONFIG, 32'd1);
    core_cycles(30);
    release_core_reset();
    wait_config_sent();
    bench_config = {4'd1, 16'd0};
    void'(send_case(deep));
    wait_idle(50_000);

    // A core reset between the two records of a peak cuts the packet
    case_settings = case_config(pair);
    write_config(case_settings.limit, case_settings.threshold);
    tready_mode = TREADY_OFF;
    void'(send_case(pair));
    wait_valid(50_000);
    tready_budget = 1;
    tready_mode = TREADY_COUNT;
    wait_records(records_accepted + 1, 100);
    core_cycles(5);
    if (tgt_tvalid !== 1'b1 || tgt_tlast !== 1'b1)
      fail("second record of the two-target peak not waiting");
    assert_core_reset();
    core_cycles(10);
    release_core_reset();
    tready_mode = TREADY_ON;
    void'(send_case(pair));
    wait_idle(50_000);

    // Every bank is free after a core reset
    tready_mode = TREADY_OFF;
    for (int k = 0; k < BANKS + 1; k++)
      void'(send_case(deep));
    core_cycles((BANKS + 1) * 260);
    if (held_banks < BANKS || snap_queue.size() < 256)
      fail($sformatf("%0d packets held and %0d beats unsent, expected all places taken", held_banks, snap_queue.size()));
    assert_core_reset();
    snap_queue.delete();
    snap_holding = 0;
    core_cycles(10);
    release_core_reset();
    for (int k = 0; k < BANKS; k++)
      void'(send_case(deep));
    wait_stream_sent(BANKS * 260 + 50);
    assert_core_reset();
    core_cycles(10);
    release_core_reset();
    tready_mode = TREADY_ON;
    reg_cycles(2 * EVENT_WINDOW_REG_CYCLES);
    read_all_counters();
  endtask

  // ==========================================================================
  // Test: register reset alone (R5)
  // ==========================================================================

  task automatic test_reg_reset();
    int          deep = find_case(6, 0, 0);
    int          other = find_case(2, 0, 1);
    int          packet, id, done_before;
    logic [31:0] data;
    config_t     defaults = {4'd8, 16'd16};

    if (deep < 0 || other < 0) begin
      fail("case file has no case with six iterations");
      return;
    end

    // Odd counts, then a quiet register reset
    write_config(5, 0);
    make_counts_odd(other);
    void'(send_malformed(PACKET_MISSING_LAST, 3));
    wait_stream_sent(1000);
    reg_cycles(EVENT_WINDOW_REG_CYCLES + 2);
    read_all_counters();
    assert_reg_reset();
    // A request held through the release
    id = reg_post(0, ADDR_STATUS, 0, 0);
    reg_cycles(10);
    release_reg_reset();
    reg_wait(id);
    if (reg_results[id] !== 32'h2)
      fail($sformatf("STATUS read %08h directly after a register reset, expected 00000002", reg_results[id]));
    reg_read(ADDR_CONFIG, data);
    wait_config_sent();
    bench_config = defaults;
    expect_counter(ADDR_PEAKS, 0);
    expect_counter(ADDR_RECORDS, 0);
    expect_counter(ADDR_ERRORS, 0);
    expect_counter(ADDR_IRQ_STATUS, 0);

    // Two writes, a peak running and one starting inside the reset
    write_config(5, 0);
    packet = send_case(deep);
    wait_stream_sent(1000);
    core_cycles(1500);
    assert_reg_reset();
    done_before = finished.size();
    void'(send_case(deep));
    while (finished.size() == done_before)
      @(negedge clk_core);
    core_cycles(300);
    release_reg_reset();
    id = reg_post(0, ADDR_THRESHOLD, 0, 0);
    reg_wait(id);
    if (reg_results[id] !== 32'd16)
      fail("THRESHOLD did not read its reset value after a register reset");
    wait_idle(50_000);
    wait_config_sent();
    bench_config = defaults;
    void'(send_case(other));
    wait_idle(50_000);

    // Three writes, the same again
    reg_write(ADDR_THRESHOLD, 32'd0);
    reg_write(ADDR_CONFIG, 32'd3);
    reg_write(ADDR_CONFIG, 32'd2);
    wait_config_sent();
    bench_config = {4'd2, 16'd0};
    void'(send_case(deep));
    wait_stream_sent(1000);
    core_cycles(700);
    assert_reg_reset();
    done_before = finished.size();
    void'(send_case(other));
    while (finished.size() == done_before)
      @(negedge clk_core);
    core_cycles(300);
    release_reg_reset();
    wait_idle(50_000);
    wait_config_sent();
    bench_config = defaults;

    // A register reset in the cycles around a write: the core keeps the old
    // word or takes the new one whole. A reset before the request is
    // registered leaves the old word.
    for (int delay = 1; delay <= 5; delay++) begin
      write_config(1, 0);
      void'(reg_post(1, ADDR_CONFIG, 32'd2, 0));
      reg_cycles(delay - 1);
      assert_reg_reset();
      void'(send_case_with(other, delay == 1 ? 1 : 2, {4'd1, 16'd0}, {4'd2, 16'd0}));
      wait_idle(50_000);
      release_reg_reset();
      wait_config_sent();
      bench_config = defaults;
    end
    void'(send_case(other));
    wait_idle(50_000);
    read_all_counters();
  endtask

  // ==========================================================================
  // Test: iteration limits (R9)
  // ==========================================================================

  task automatic test_limits();
    int  deep = find_case(8, 0, 0);
    int  subject;
    int  limits [5] = '{9, 15, 4, 2, 8};
    real sent_ns, one_iteration, eight_iterations, iteration, fifth;

    subject = deep >= 0 ? deep : find_case(1, 0, 0);
    if (subject < 0) begin
      fail("case file has no case with a signal");
      return;
    end
    if (deep < 0)
      note("no case reaches eight iterations; limits are checked from the iteration field alone");

    // Calibration with limits 1 and 0 (0 acts as 8)
    write_config(1, 0);
    void'(send_case(variant_of(subject, bench_config)));
    wait_stream_sent(1000);
    sent_ns = $realtime;
    wait_idle(50_000);
    one_iteration = (finished[finished.size() - 1].done_ns - sent_ns) / core_period_ns;

    write_config(0, 0);
    void'(send_case(variant_of(subject, bench_config)));
    wait_stream_sent(1000);
    sent_ns = $realtime;
    wait_idle(50_000);
    eight_iterations = (finished[finished.size() - 1].done_ns - sent_ns) / core_period_ns;
    iteration = (eight_iterations - one_iteration) / 7.0;
    note($sformatf("one iteration takes %0.0f cycles", iteration));

    foreach (limits[k]) begin
      write_config(limits[k], 0);
      void'(send_case(variant_of(subject, bench_config)));
      wait_idle(50_000);
    end

    // A limit of 3 written during iteration 5 of a peak limited to 8. The
    // queued peak behind it takes the new limit.
    void'(send_case(variant_of(subject, bench_config)));
    wait_stream_sent(1000);
    sent_ns = $realtime;
    bench_config = {4'd3, 16'd0};
    void'(send_case(variant_of(subject, bench_config)));
    fifth = eight_iterations - 3.5 * iteration - 30.0;
    while (($realtime - sent_ns) / core_period_ns < fifth - 40.0)
      @(negedge clk_core);
    note($sformatf("limit written %0.0f cycles after the peak's last sample", ($realtime - sent_ns) / core_period_ns));
    reg_write(ADDR_CONFIG, 32'd3);
    wait_idle(50_000);
    if (deep >= 0 && finished[finished.size() - 2].first_record[3:0] != 4'd8)
      fail("the running peak did not keep its limit of 8");
    if (finished[finished.size() - 1].first_record[3:0] > 4'd3)
      fail("the next peak did not take the limit of 3");
  endtask

  // ==========================================================================
  // Test: malformed packets and the last free bank (R16, R17)
  // ==========================================================================

  task automatic test_malformed();
    config_t settings = case_config(0);
    int      group [$];
    int      start, errors;
    logic [31:0] data;

    for (int index = 0; index < case_count; index++)
      if (case_config(index) == settings)
        group.push_back(index);
    write_config(settings.limit, settings.threshold);
    reg_write(ADDR_IRQ_ENABLE, 32'd1);
    tready_mode = TREADY_ON;

    // Early tlast between good packets
    void'(send_case(group[0]));
    void'(send_malformed(PACKET_EARLY_LAST, 99));
    void'(send_case(group[1 % group.size()]));
    // Missing tlast, with the tail discarded up to the next tlast
    void'(send_malformed(PACKET_MISSING_LAST, 40));
    void'(send_case(group[2 % group.size()]));
    // Two one-beat packets back to back, then a good one at once
    void'(send_malformed(PACKET_EARLY_LAST, 0));
    void'(send_malformed(PACKET_EARLY_LAST, 0));
    void'(send_case(group[3 % group.size()]));
    // tlast on the last sample but one
    void'(send_malformed(PACKET_EARLY_LAST, 255));
    void'(send_case(group[4 % group.size()]));
    // Missing tlast with a packet straight behind it, which is discarded
    // up to its own tlast without a second error
    void'(send_malformed(PACKET_MISSING_LAST, 0));
    void'(new_packet(PACKET_GOOD, group[5 % group.size()], 1, bench_config, bench_config));
    push_packet(packets.size() - 1, 0);
    void'(send_case(group[6 % group.size()]));
    wait_idle(200_000);
    expect_counter(ADDR_ERRORS, 6);
    expect_counter(ADDR_PEAKS, 6);
    if (reg_irq !== 1'b1)
      fail("reg_irq low after packet errors with the interrupt enabled");
    reg_write(ADDR_IRQ_STATUS, 32'd1);
    reg_cycles(4);
    if (reg_irq !== 1'b0)
      fail("reg_irq still high after IRQ_STATUS was cleared");
    reg_write(ADDR_ERRORS, 32'd0);

    // Seven banks held, dropped packets in the eighth, then the last bank
    // taken with the stream sending
    snap_gap_percent = 0;
    tready_mode = TREADY_OFF;
    for (int k = 0; k < BANKS - 1; k++)
      void'(send_case(group[k % group.size()]));
    void'(send_malformed(PACKET_EARLY_LAST, 0));
    void'(send_malformed(PACKET_EARLY_LAST, 10));
    void'(send_malformed(PACKET_MISSING_LAST, 2));
    void'(send_case(group[(BANKS - 1) % group.size()]));
    void'(send_case(group[0]));
    start = core_cycle;
    while (snap_queue.size() > 257 && core_cycle - start < 20_000)
      @(negedge clk_core);
    if (core_cycle - start > (BANKS - 1) * 257 + 1 + 11 + 259 + 257 + 20)
      fail($sformatf("packets up to the last bank took %0d cycles", core_cycle - start));
    core_cycles(500);
    if (snap_queue.size() != 257 && snap_queue.size() != 256)
      fail("a packet was taken with every bank held");
    tready_mode = TREADY_ON;
    wait_idle(200_000);
    expect_counter(ADDR_ERRORS, 3);
    reg_read(ADDR_IRQ_STATUS, data);
    if (exact_peaks != 6 + BANKS + 1)
      fail($sformatf("%0d of %0d peaks compared bit for bit", exact_peaks, 6 + BANKS + 1));
  endtask

  // ==========================================================================
  // Test: sustained workload of four-iteration peaks
  // ==========================================================================

  task automatic test_workload();
    localparam int PEAKS  = 14;
    localparam int WARMUP = 4;
    int  chosen [$];
    real span_cycles, interval, rate;

    for (int index = 0; index < case_count; index++)
      if (case_quality(index) <= 3 && case_iterations(index) >= 4)
        chosen.push_back(index);
    if (chosen.size() == 0)
      for (int index = 0; index < case_count; index++)
        if (case_quality(index) <= 3)
          chosen.push_back(index);
    if (chosen.size() == 0) begin
      fail("case file has no case with a signal");
      return;
    end

    write_config(4, 0);
    tready_mode = TREADY_ON;
    snap_gap_percent = 0;
    for (int k = 0; k < PEAKS; k++)
      void'(send_case(chosen[k % chosen.size()]));
    wait_idle(PEAKS * 6000);

    span_cycles = (finished[PEAKS - 1].done_ns - finished[WARMUP - 1].done_ns) / core_period_ns;
    interval = span_cycles / (PEAKS - WARMUP);
    rate = 1.0e9 / (interval * core_period_ns);
    $display("FIGURE peak_cycles %0d", int'(interval + 0.5));
    $display("FIGURE peaks_per_s %0d", int'(rate));
    $display("FIGURE workload_from_ns %0d", int'(finished[WARMUP - 1].done_ns));
    $display("FIGURE workload_to_ns %0d", int'(finished[PEAKS - 1].done_ns));
    foreach (finished[k])
      if (finished[k].first_record[9:7] <= 3'd3 && finished[k].first_record[3:0] != 4'd4)
        fail($sformatf("peak %02h ran %0d iterations", finished[k].tag, finished[k].first_record[3:0]));
  endtask

  // ==========================================================================
  // Test: resets with test_mode held at 1
  // ==========================================================================

  // Every clock gate is open in this mode, so no packet is sent. Each reset
  // must still reach its domain straight from its pin: the stream opens
  // after the core's start-up and the register port answers.
  task automatic test_test_mode();
    logic [31:0] data;
    int          id;
    for (int round = 0; round < 3; round++) begin
      core_cycles(READY_HIGH_AFTER_RESET + 20);
      if (snap_tready !== 1'b1)
        fail($sformatf("snap_tready low %0d cycles after core reset in test mode", cycles_since_core_release));
      reg_read(ADDR_ID, data);
      reg_read(ADDR_STATUS, data);
      if (data[0] !== 1'b0)
        fail("STATUS bit 0 set with the core running in test mode");
      assert_core_reset();
      core_cycles(5 + round);
      reg_read(ADDR_STATUS, data);
      release_core_reset();
      assert_reg_reset();
      id = reg_post(0, ADDR_ID, 32'd0, 0);
      reg_cycles(3);
      release_reg_reset();
      reg_wait(id);
      if (reg_results[id] !== ID_VALUE)
        fail($sformatf("ID read %08h after a register reset in test mode", reg_results[id]));
    end
    core_cycles(READY_HIGH_AFTER_RESET + 20);
    read_all_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    real limit_ns;
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    snap_tvalid = 1'b0;
    snap_tdata  = '0;
    snap_tlast  = 1'b0;
    tgt_tready  = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_mode = test_name == "test_mode";
    void'($urandom(seed));
    #(0.001);

    // Watchdog
    fork
      begin
        #(4_000_000 * core_period_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    load_cases();
    reset_both();
    note($sformatf("test %0s, seed %0d, core clock %0.3f ns, register clock %0.3f ns",
                   test_name, seed, core_period_ns, reg_period_ns));

    if (test_name == "cases")
      test_cases();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "banks_full")
      test_banks_full();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "reg_reset")
      test_reg_reset();
    else if (test_name == "limits")
      test_limits();
    else if (test_name == "malformed")
      test_malformed();
    else if (test_name == "workload")
      test_workload();
    else if (test_name == "test_mode")
      test_test_mode();
    else
      fail($sformatf("unknown test %0s", test_name));

    core_cycles(20);
    if (peak_order.size() != 0)
      fail($sformatf("%0d peaks never produced their records", peak_order.size()));
    finish_run();
  end

endmodule
