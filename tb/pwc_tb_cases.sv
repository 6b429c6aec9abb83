// ============================================================================
// pwc_tb_cases.sv  Runs and their named cases
// ============================================================================

  bit        traffic_on;
  bit        random_probes_on = 1;
  bit        background_probes_on;
  bit [26:0] probe_pool [$];
  int        new_block_count;

  // --------------------------------------------------------------------------
  // Shared traffic
  // --------------------------------------------------------------------------

  // Random beats over a pool of blocks, with an occasional new block and probe
  task automatic random_traffic(bit [26:0] base, int pool_size, int probe_percent, int new_percent);
    bit [26:0] block;
    mask_t     mask;
    beat_t     data;
    int        beat;
    while (traffic_on) begin
      if (write_queue.size() < 4) begin
        if (chance(new_percent)) begin
          block = base + 27'h4000 + new_block_count;
          new_block_count++;
        end else begin
          block = base + random_range(0, pool_size - 1);
        end
        beat = random_range(0, 15);
        case (random_range(0, 19))
          0:       mask = 16'h0000;
          1, 2, 3: mask = 16'hffff;
          default: mask = partial_mask(random_range(20, 90));
        endcase
        data = chance(50) ? near_beat(block, beat, random_range(0, 3)) : random_beat();
        write_beat(block, beat, data, mask, chance(60) ? 0 : random_range(1, 3));
      end
      if (chance(probe_percent) && random_probes_on)
        probe_block(base + random_range(0, pool_size + 3));
      step();
    end
  endtask

  // Probes of idle blocks and of blocks whose writes ended a while ago, so
  // that the probes add no flush to the measured streams
  task automatic background_probes(bit [26:0] idle_base);
    bit [26:0] block;
    while (background_probes_on) begin
      step(random_range(5, 11));
      block = idle_base + random_range(0, 4095);
      if (probe_pool.size() > 0 && chance(70)) begin
        block = probe_pool[random_range(0, probe_pool.size() - 1)];
        if (!last_beat_cycle.exists(block) || cycle - last_beat_cycle[block] < 200)
          block = idle_base + random_range(0, 4095);
      end
      probe_block(block);
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    step(2);
    wait_writes();
    wait_probes();
  endtask

  // Make the number of configuration writes since the APB reset odd or even
  task automatic config_parity(bit odd);
    if ((config_writes % 2) != odd)
      write_age(age_value);
  endtask

  // First pass takes part of each beat, the second the rest with some overlap
  mask_t overdraw_mask [int unsigned];

  task automatic overdraw_beat(bit [26:0] block, int beat, int pass, int stream);
    mask_t mask;
    if (pass == 0) begin
      mask = partial_mask(60);
      overdraw_mask[{block, beat[3:0]}] = mask;
    end else begin
      mask = ~overdraw_mask[{block, beat[3:0]}] | (partial_mask(30) & overdraw_mask[{block, beat[3:0]}]);
      if (mask == 16'hffff)
        mask[random_range(0, 15)] = 1'b0;
      mask = mask | ~overdraw_mask[{block, beat[3:0]}];
    end
    write_beat(block, beat, random_beat(), mask, 0, stream);
  endtask

  // Two partial writes of a beat that both leave one lane out, so that the
  // beat never becomes full and its block needs a fill
  mask_t overdraw_hole [int unsigned];

  task automatic overdraw_partial_beat(bit [26:0] block, int beat, int pass, beat_t data, int stream);
    mask_t hole;
    mask_t mask;
    if (pass == 0) begin
      hole = 16'h0001 << random_range(0, 15);
      overdraw_hole[{block, beat[3:0]}] = hole;
    end else begin
      hole = overdraw_hole[{block, beat[3:0]}];
    end
    mask = partial_mask(60) & ~hole;
    if (mask == 16'h0000)
      mask = {hole[14:0], hole[15]};
    write_beat(block, beat, data, mask, 0, stream);
  endtask

  // Beat near a preloaded block of the given style, to vary the codes
  function automatic beat_t styled_beat(bit [26:0] block, int beat, int style);
    case (style)
      STYLE_FLAT:   return near_beat(block, beat, 0);
      STYLE_RANGE1: return near_beat(block, beat, 1);
      STYLE_RANGE7: return near_beat(block, beat, 3);
      default:      return random_beat();
    endcase
  endfunction

  function automatic int stream_rate(int stream);
    longint window;
    if (!stream_start.exists(stream) || !stream_end.exists(stream))
      return 0;
    window = stream_end[stream] - stream_start[stream] + 1;
    if (window <= 0)
      return 0;
    return int'((stream_count[stream] * 1000) / window);
  endfunction

  // Full flat block written after the reset shows the core's CTRL
  task automatic check_core_config(bit [26:0] block, bit compress_en, bit full_en, string what);
    longint start;
    start = cycle;
    write_full_block(block, random_block(STYLE_FLAT));
    wait_writes();
    if (full_en) begin
      wait_packet(block, start, 600, {what, ": full cover flush"});
    end else begin
      expect_no_packet(block, 300, {what, ": FULL_EN is 0"});
      flush_all();
    end
    if (!last_code.exists(block) || last_code[block] != (compress_en ? CODE_DELTA1 : CODE_RAW))
      fail($sformatf("%s: flat block coded %0d with COMPRESS_EN %0d", what,
                     last_code.exists(block) ? last_code[block] : -1, compress_en));
  endtask

  // ==========================================================================
  // smoke
  // ==========================================================================

  task automatic run_smoke();
    bit [31:0] value;
    bit        error;
    bit        hit;
    bit [26:0] base;
    longint    start;
    block_t    image;
    int        channel;
    int        spread [9] = '{0, 1, 2, 7, 8, 127, 128, 129, 255};
    base = 27'h0001000;

    start_case("smoke_registers");
    apb_read(REG_CTRL, value, error);
    apb_read(REG_AGE, value, error);
    check_status(0, 0, 0, "after power-on reset");
    apb_read(REG_BEATS, value, error);
    apb_read(12'h02c, value, error);

    start_case("smoke_partial_block");
    for (int index = 0; index < 6; index++)
      write_beat(base, random_range(0, 15), random_beat(), partial_mask(50));
    wait_writes();
    flush_all();

    start_case("smoke_full_block");
    start = cycle;
    write_full_block(base + 1, random_block(STYLE_FLAT));
    wait_writes();
    wait_packet(base + 1, start, 300, "full cover flush");
    if (last_code[base + 1] != CODE_DELTA1)
      fail($sformatf("flat block coded %0d", last_code[base + 1]));

    start_case("smoke_probe");
    write_beat(base + 2, 5, random_beat(), partial_mask(50));
    wait_writes();
    probe_now(base + 2, hit);
    wait_retired(base + 2, 500, "probe hit flush");
    probe_now(base + 2, hit);
    probe_now(base + 100, hit);

    // One channel spans each range around the code limits, the others are
    // flat, so the code turns on that channel alone
    start_case("smoke_code_ranges");
    for (int index = 0; index < 9; index++) begin
      channel = index % 4;
      for (int pixel = 0; pixel < 64; pixel++)
        for (int lane = 0; lane < 4; lane++)
          image[8 * (4 * pixel + lane) +: 8] = 8'(lane == channel ? 255 - spread[index] : 40 + lane);
      image[8 * (4 * random_range(0, 63) + channel) +: 8] = 8'd255;
      start = cycle;
      write_full_block(base + 8 + index, image);
      wait_writes();
      wait_packet(base + 8 + index, start, 300, "full cover flush");
    end

    start_case("smoke_compressed_partial");
    preload_block(base + 3, STYLE_RANGE7);
    for (int beat = 0; beat < 16; beat += 3)
      write_beat(base + 3, beat, near_beat(base + 3, beat, 2), partial_mask(50));
    wait_writes();
    probe_now(base + 3, hit);
    wait_retired(base + 3, 500, "probe hit flush");
    apb_read(REG_BLOCKS, value, error);
    apb_read(REG_FILLS, value, error);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic run_workload();
    bit [26:0] block;
    int        style;
    int        rate;
    int        interleaved;
    int        same_bank;
    bit        hit;
    bit [26:0] order [$];

    background_probes_on = !$test$plusargs("no_probes");
    fork
      background_probes(27'h7f00000);
    join_none

    // Banks 0,1,0,1 where every write after the first is a read-merge-write.
    // These streams of partly covered blocks occupy their banks on every
    // edge, so a flush would stall them; their probes go to idle blocks.
    start_case("rmw_alternating");
    for (int index = 0; index < 20; index++) begin
      block = 27'h0110000 + index;
      for (int pair = 0; pair < 4; pair++)
        for (int round = 0; round < 4; round++) begin
          write_beat(block, 4 * pair, random_beat(), partial_mask(60), 0, 1);
          write_beat(block, 4 * pair + 1, random_beat(), partial_mask(60), 0, 1);
        end
    end
    wait_writes();

    // Partly covered blocks are held until a flush, so these streams start
    // from an empty tracker and stay below its smallest size
    flush_all();
    wait_quiet(100);

    // One bank, back-to-back partial writes to one row, then to the other rows
    start_case("rmw_same_bank_row");
    for (int index = 0; index < 24; index++) begin
      block = 27'h0120000 + index;
      for (int row = 0; row < 4; row++)
        for (int repeat_index = 0; repeat_index < 3; repeat_index++)
          write_beat(block, 4 * row + 2, random_beat(), partial_mask(60), 0, 10);
    end
    wait_writes();

    start_case("same_bank_rows");
    for (int index = 0; index < 24; index++) begin
      block = 27'h0120000 + index;
      for (int row = 0; row < 4; row++)
        write_beat(block, 4 * row + 3, random_beat(), partial_mask(80), 0, 11);
    end
    wait_writes();

    // Sustained partly covered streams, started on the blocks that the
    // tracker still holds. Past its 35 entries every new block waits for a
    // tracker-full flush with a fill, which sets the rate.
    start_case("overdraw_partial_stream");
    for (int index = 0; index < 200; index++) begin
      block = 27'h0160000 + index;
      style = random_range(0, 3);
      preload_block(block, style);
      for (int pair = 0; pair < 8; pair++)
        for (int round = 0; round < 2; round++) begin
          overdraw_partial_beat(block, 2 * pair, round, styled_beat(block, 2 * pair, style), 4);
          overdraw_partial_beat(block, 2 * pair + 1, round, styled_beat(block, 2 * pair + 1, style), 4);
        end
    end
    wait_writes(60000);

    // Each beat once with a partial mask, banks 0,1,2,3 in turn
    start_case("partial_stream");
    for (int index = 0; index < 200; index++) begin
      block = 27'h0170000 + index;
      style = random_range(0, 3);
      preload_block(block, style);
      for (int beat = 0; beat < 16; beat++)
        write_beat(block, beat, styled_beat(block, beat, style), partial_mask(60), 0, 12);
    end
    wait_writes(60000);
    flush_all();
    wait_quiet(100);

    // Overdrawn blocks from here on: each beat written twice, the second a
    // read-merge-write that completes the cover, with no drain in between
    start_case("rotating_banks");
    for (int index = 0; index < 40; index++) begin
      block = 27'h0100000 + index;
      for (int pass = 0; pass < 2; pass++)
        for (int beat = 0; beat < 16; beat++)
          overdraw_beat(block, beat, pass, 0);
      if (index >= 4)
        probe_pool.push_back(block - 4);
    end
    wait_writes();

    // Each beat twice, banks 0,1,0,1 then 2,3,2,3
    start_case("overdraw_bank_pairs");
    for (int index = 0; index < 40; index++) begin
      block = 27'h0140000 + index;
      for (int pair = 0; pair < 8; pair++)
        for (int round = 0; round < 2; round++) begin
          overdraw_beat(block, 2 * pair, round, 3);
          overdraw_beat(block, 2 * pair + 1, round, 3);
        end
      if (index >= 4)
        probe_pool.push_back(block - 4);
    end
    wait_writes();

    // New fully covered blocks at one beat a cycle, long past a full tracker
    start_case("full_block_stream");
    for (int index = 0; index < 500; index++) begin
      block = 27'h0200000 + index;
      case (random_range(0, 9))
        0, 1, 2, 3: style = STYLE_RANDOM;
        4, 5:       style = STYLE_FLAT;
        6, 7:       style = STYLE_RANGE1;
        default:    style = STYLE_RANGE7;
      endcase
      write_full_block(block, random_block(style), 2);
      if (index % 8 == 0)
        probe_pool.push_back(block);
    end
    wait_writes();
    background_probes_on = 0;
    wait_probes();

    // Flushes without contention
    start_case("flush_latency");
    flush_all();
    wait_quiet(300);
    for (int index = 0; index < 4; index++) begin
      block = 27'h0150000 + 16 * index;
      if (index < 2) begin
        write_full_block(block, random_block(index == 0 ? STYLE_RANGE1 : STYLE_RANDOM));
        wait_writes();
        flush_watch[block] = last_beat_cycle[block];
      end else begin
        preload_block(block, index == 2 ? STYLE_RANDOM : STYLE_RANGE7);
        for (int beat = 0; beat < 16; beat += 5)
          write_beat(block, beat, near_beat(block, beat, 2), partial_mask(50));
        wait_writes();
        wait_quiet(100);
        probe_block(block);
        wait_probes();
        flush_watch[block] = last_probe_cycle[block] + 2;
      end
      last_flush_latency = -1;
      wait_packet(block, last_beat_cycle[block], 500, "flush without contention");
      if (last_flush_latency >= 0) begin
        $display("NOTE flush of block %h took %0d cycles", block, last_flush_latency);
        if (last_flush_latency > flush_latency_max)
          flush_latency_max = last_flush_latency;
      end
      wait_quiet(300);
    end

    // Figures
    interleaved = 1000000;
    foreach (stream_start[stream]) begin
      rate = stream_rate(stream);
      $display("NOTE stream %0d: %0d beats in %0d cycles, %0d per kcycle", stream, stream_count[stream],
               stream_end[stream] - stream_start[stream] + 1, rate);
    end
    for (int stream = 0; stream < 5; stream++)
      if (stream_rate(stream) < interleaved)
        interleaved = stream_rate(stream);
    same_bank = stream_rate(10) < stream_rate(11) ? stream_rate(10) : stream_rate(11);
    $display("CASE overdraw_partial_stream beats_per_kcycle %0d", stream_rate(4));
    $display("FIGURE interleaved_beats_per_kcycle %0d", interleaved);
    $display("FIGURE same_bank_beats_per_kcycle %0d", same_bank);
    $display("FIGURE partial_beats_per_kcycle %0d", stream_rate(12));
    $display("FIGURE probe_latency_cycles %0d", probe_latency_max);
    $display("FIGURE flush_latency_cycles %0d", flush_latency_max);
    if (interleaved < 1000)
      figure_failure = $sformatf("interleaved_beats_per_kcycle %0d below 1000", interleaved);
    else if (same_bank < 500)
      figure_failure = $sformatf("same_bank_beats_per_kcycle %0d below 500", same_bank);
    else if (probe_latency_max > 4)
      figure_failure = $sformatf("probe_latency_cycles %0d above 4", probe_latency_max);
    else if (flush_latency_max > 48)
      figure_failure = $sformatf("flush_latency_cycles %0d above 48", flush_latency_max);
    else if (flush_latency_max == 0)
      figure_failure = "no flush latency measured";
  endtask

  // ==========================================================================
  // probe
  // ==========================================================================

  task automatic run_probe();
    bit [26:0] block;
    bit        hit;
    bit        port_stopped;
    longint    last_accept;
    longint    accepted [$];
    bit [26:0] accepted_block [$];
    longint    start;

    start_case("probe_miss_idle");
    probe_now(27'h0300000, hit);
    probe_now(27'h7ffffff, hit);

    // The beat sits in the queue, I1 or I2 when the probe arrives
    start_case("probe_in_lookup");
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      for (int delay = 0; delay < 9; delay++) begin
        block = 27'h0301000 + 16 * repeat_index + delay;
        step();
        write_beat(block, delay, random_beat(), partial_mask(50));
        step(delay);
        probe_block(block);
        wait_probes();
        if (last_probe_cycle[block] - last_beat_cycle[block] != delay)
          $display("NOTE probe of %h taken %0d cycles after its beat", block,
                   last_probe_cycle[block] - last_beat_cycle[block]);
        step(3);
      end
    end
    wait_quiet(50);

    // Only write of the block waits in the queue behind a full tracker
    start_case("probe_queued");
    write_ctrl(1, 0, 0);
    fill_req_hold = 1;
    for (int index = 0; index < 90; index++)
      write_beat(27'h0310000 + index, index % 16, random_beat(), partial_mask(50));
    last_accept = cycle;
    start       = cycle;
    while (cycle - last_accept < 40 && cycle - start < 2000) begin
      if (last_write_cycle > last_accept)
        last_accept = last_write_cycle;
      step();
    end
    for (int index = 1; index <= 8; index++)
      probe_block(27'h0310000 + (cnt_beats_since(27'h0310000, 90) - index));
    probe_block(27'h0310000 + 89);
    probe_block(27'h0310000);
    wait_probes();
    fill_req_hold = 0;
    wait_writes();
    flush_all();
    write_ctrl(1, 1, 0);

    // One copy flushing and one collecting when the probe arrives
    start_case("probe_flushing_and_collecting");
    for (int variant = 0; variant < 6; variant++) begin
      block = 27'h0320000 + variant;
      wb_hold = (variant < 3);
      write_full_block(block, random_block(STYLE_RANDOM));
      wait_writes();
      step(variant < 3 ? 80 : 2 + 6 * variant);
      write_beat(block, variant, random_beat(), partial_mask(50));
      wait_writes();
      step(4);
      probe_now(block, hit);
      if (!hit)
        fail($sformatf("probe of %h with a flushing and a collecting copy missed", block));
      step(20);
      wb_hold = 0;
      wait_retired(block, 600, "collecting copy after a probe hit");
    end

    start_case("probe_hit_then_miss");
    for (int index = 0; index < 4; index++) begin
      block = 27'h0330000 + index;
      write_beat(block, 15 - index, random_beat(), partial_mask(40));
      wait_writes();
      probe_now(block, hit);
      wait_retired(block, 500, "probe hit flush");
      wait_quiet(10);
      probe_now(block, hit);
      if (hit)
        fail($sformatf("probe of %h hit after its writeback", block));
    end

    start_case("probe_and_flush_command");
    block = 27'h0340000;
    write_beat(block, 4, random_beat(), partial_mask(40));
    write_beat(block + 1, 9, random_beat(), partial_mask(40));
    wait_writes();
    fork
      flush_all();
      begin
        step(18);
        probe_block(block);
        probe_block(block + 1);
      end
    join
    wait_probes();

    // A write and a probe of one block at one edge: miss, and the beat
    // stays until a flush
    start_case("murphi_probe_same_edge_write");
    for (int index = 0; index < 4; index++) begin
      block = 27'h0360000 + index;
      step();
      write_beat(block, 4 * index + 1, random_beat(), partial_mask(50));
      probe_block(block);
      wait_probes();
      if (last_probe_cycle[block] != last_beat_cycle[block])
        fail("bench: write and probe were not taken at one edge");
      if (last_probe_hit[block])
        fail($sformatf("probe of %h hit on a write taken at its own edge", block));
      expect_no_packet(block, 150, "write at the probe's edge");
    end
    flush_all();

    // The only beat of the block allocates its entry while the probe is in P1
    start_case("murphi_probe_during_allocation");
    for (int delay = 1; delay <= 6; delay++) begin
      block = 27'h0361000 + delay;
      step();
      write_beat(block, delay + 8, random_beat(), partial_mask(50));
      step(delay);
      probe_block(block);
      wait_probes();
      if (!last_probe_hit[block])
        fail($sformatf("probe %0d cycles after the only write of %h missed", delay, block));
      wait_retired(block, 300, "hit block during allocation");
      step(5);
    end

    // One beat in an entry and one queued behind a full tracker at the hit
    start_case("murphi_read_after_first_packet");
    write_ctrl(1, 0, 0);
    block = 27'h0362000;
    write_beat(block, 0, random_beat(), partial_mask(50));
    wait_writes();
    step(10);
    // New blocks one at a time until the tracker-full flush asks for its fill
    fill_req_hold = 1;
    for (int index = 1; index <= 80 && fill_req_valid !== 1'b1; index++) begin
      write_beat(block + index, index % 16, random_beat(), partial_mask(50));
      step(8);
    end
    if (fill_req_valid !== 1'b1)
      fail("bench: the tracker did not fill");
    write_beat(block, 9, random_beat(), partial_mask(50));
    wait_writes();
    step(4);
    probe_now(block, hit);
    if (!hit)
      fail("probe of a block with an entry and a queued beat missed");
    fill_req_hold = 0;
    start = cycle;
    wait_packet(block, start, 2000, "first copy after the hit");
    if (model.must_hit(block)) begin
      probe_now(block, hit);
      if (!hit)
        fail("probe after the first packet of a hit block missed while its queued beat is held");
    end
    wait_writes();
    wait_retired(block, 3000, "second copy of a hit block");
    flush_all();
    write_ctrl(1, 1, 0);

    // Probe of block B while the write that completes its cover is in the
    // lookup, during the pass 1 of block A after A's whole fill has returned
    start_case("murphi_early_fill_before_drain");
    block = 27'h0363000;
    preload_block(block, STYLE_RANDOM);
    preload_block(block + 1, STYLE_RANDOM);
    for (int variant = 0; variant < 16; variant++) begin
      early_fill_window(block, 8 + variant / 2, 1 + variant % 2, variant, port_stopped);
      if (port_stopped)
        break;
    end
    if (!port_stopped)
      wait_quiet(20);

    start_case("probe_random_stream");
    traffic_on = 1;
    fork
      random_traffic(27'h0350000, 8, 30, 5);
    join_none
    step(2500);
    stop_traffic();
  endtask

  // Block A at base, B after it, C taking the writes queued ahead of B's
  // last one, and D in a new metadata line for the fills after the window
  task automatic early_fill_window(bit [26:0] base, int offset, int lead, int variant,
                                  output bit port_stopped);
    bit [26:0] block_a;
    bit [26:0] block_b;
    bit [26:0] block_c;
    bit [26:0] block_d;
    mask_t     hole;
    int        hole_beat;
    longint    limit;
    longint    fills;
    longint    line_fills;

    port_stopped = 1;

    block_a   = base;
    block_b   = base + 1;
    block_c   = base + 2;
    block_d   = base + 27'h10 * (variant + 1);
    hole_beat = 12 + (variant / 2) % 4;
    hole      = 16'h00f0 << (4 * (variant % 3));

    // A partly written in every beat, B covered but for the hole
    for (int beat = 0; beat < 16; beat++)
      write_beat(block_a, beat, random_beat(), partial_mask(50));
    for (int beat = 0; beat < 16; beat++)
      write_beat(block_b, beat, random_beat(), (beat == hole_beat) ? ~hole : 16'hffff);
    for (int index = 0; index < 3; index++)
      write_beat(block_c, (hole_beat % 4) + 4 * index, random_beat(), partial_mask(50));
    wait_writes();
    step(30);

    // Fill of A under way at once
    probe_block(block_a);
    limit = cycle + 100;
    while (!(fill_busy && fill_kind_q == 1'b0 && fill_addr_q == block_a) && cycle < limit)
      step();
    if (!(fill_busy && fill_addr_q == block_a)) begin
      fail($sformatf("bench: no fill of block A %h after its probe hit", block_a));
      return;
    end

    // C's beats were written before and share the hole's bank, so each takes
    // a read-merge-write and B's last write waits behind them in the queue
    step(offset);
    for (int index = 0; index < 3; index++)
      write_beat(block_c, (hole_beat % 4) + 4 * index, random_beat(), partial_mask(50));
    write_beat(block_b, hole_beat, random_beat(), hole);
    probe_block(block_b, 3 + lead);
    wait_writes();
    wait_probes();
    if (last_probe_cycle[block_b] - last_beat_cycle[block_b] != lead)
      fail($sformatf("bench: B's last write taken %0d cycles before its probe, expected %0d",
                     last_probe_cycle[block_b] - last_beat_cycle[block_b], lead));
    if (!last_probe_hit[block_b])
      fail($sformatf("probe of block B %h missed", block_b));

    // B leaves complete and every fill ends
    wait_retired(block_b, 500, "block B after its cover completed in the lookup");
    wait_retired(block_a, 500, "block A before B");
    limit = cycle + fill_stall_bound;
    while ((fill_busy || fill_valid) && cycle < limit)
      step();
    if (fill_busy || fill_valid) begin
      fail($sformatf("fill of %h stopped at beat %0d after the early fill window", fill_addr_q, fill_index));
      return;
    end
    port_stopped = 0;

    // Later block fill and line fill
    fills      = cnt_fills;
    line_fills = cnt_line_fills;
    preload_block(block_d, STYLE_RANDOM);
    write_beat(block_d, 5, random_beat(), partial_mask(50));
    wait_writes();
    probe_block(block_d);
    probe_block(block_c);
    wait_probes();
    wait_retired(block_d, 500, "block fill after the early fill window");
    wait_retired(block_c, 500, "block C");
    limit = cycle + fill_stall_bound;
    while ((cnt_line_fills <= line_fills || fill_busy) && cycle < limit)
      step();
    if (cnt_fills <= fills)
      fail($sformatf("no block fill after the early fill window of variant %0d", variant));
    if (cnt_line_fills <= line_fills || fill_busy)
      fail($sformatf("no metadata line fill answered after the early fill window of variant %0d", variant));
  endtask

  // Blocks of a run of new blocks taken so far
  function automatic int cnt_beats_since(bit [26:0] base, int count);
    int accepted;
    accepted = 0;
    for (int index = 0; index < count; index++)
      if (last_beat_cycle.exists(base + index))
        accepted = index + 1;
    return accepted;
  endfunction

  // ==========================================================================
  // flush
  // ==========================================================================

  // Cycles from a beat's acceptance to its entry, with an empty write queue
  localparam int AGE_ALLOCATE = 4;

  // One block written and probed in every cycle, so that a probe-hit
  // request is pending at every selection
  bit probe_hit_stream_on;

  task automatic probe_hit_stream(bit [26:0] block);
    int beat;
    beat = 0;
    while (probe_hit_stream_on) begin
      if (write_queue.size() < 2) begin
        write_beat(block, beat, random_beat(), 16'h00ff);
        beat = (beat + 1) % 16;
      end
      if (probe_queue.size() < 2)
        probe_block(block);
      step();
    end
  endtask

  task automatic run_flush();
    int        id_flush;
    int        id_status;
    apb_result_t result;
    bit        error;
    bit [31:0] value;
    bit [26:0] block;
    block_t    image;
    beat_t     data;
    longint    start;
    bit        taken;
    int        threshold;
    int        elapsed;

    start_case("flush_empty");
    apb_start(1, REG_FLUSH, 1, id_flush);
    apb_start(0, REG_STATUS, 0, id_status);
    apb_finish(id_flush, result);
    apb_finish(id_status, result);
    if (result.data[0] !== 1'b1)
      fail("STATUS right after an empty flush command shows BUSY clear");
    flush_wait(2000);

    start_case("flush_write_zero");
    apb_write(REG_FLUSH, 0, error);
    check_status(0, 0, 0, "FLUSH written with 0");

    start_case("flush_while_busy");
    wb_hold = 1;
    write_beat(27'h0400000, 1, random_beat(), partial_mask(50));
    wait_writes();
    flush_command(taken);
    step(40);
    apb_write(REG_FLUSH, 1, error);
    if (!error)
      fail("FLUSH write while BUSY ended without pslverr");
    wb_hold = 0;
    flush_wait(3000);

    // Overdraw beats right behind the beat that completes the cover
    start_case("full_flush_during_overdraw");
    for (int delay = 0; delay < 8; delay++) begin
      for (int position = 0; position < 3; position++) begin
        block = 27'h0410000 + 4 * delay + position;
        image = random_block(STYLE_FLAT);
        write_full_block(block, image);
        data = pwc_ref::get_beat(image, position == 0 ? 0 : (position == 1 ? 7 : 15));
        for (int lane = 0; lane < 16; lane += 3)
          data[8*lane +: 8] = data[8*lane +: 8] ^ 8'h60;
        write_beat(block, position == 0 ? 0 : (position == 1 ? 7 : 15), data, 16'h9249, delay);
        write_beat(block, 3, pwc_ref::get_beat(image, 3) ^ {16{8'h01}}, 16'h00f0, 0);
      end
      wait_writes();
      step(random_range(0, 30));
    end
    wait_quiet(100);
    flush_all();

    // Write right behind the beat that completes the cover, to a beat that
    // pass 1 reads first
    start_case("murphi_pass1_overtakes_write");
    for (int delay = 0; delay < 4; delay++) begin
      for (int order = 0; order < 2; order++) begin
        block = 27'h0418000 + 4 * delay + order;
        image = random_block(STYLE_RANGE1);
        write_full_block(block, image);
        data  = pwc_ref::get_beat(image, order == 0 ? 0 : 1) ^ {16{8'h60}};
        write_beat(block, order == 0 ? 0 : 1, data, 16'hffff, delay);
        wait_writes();
        step(80);
      end
    end
    flush_all();

    // Tracker full and queue full when the command arrives
    start_case("flush_covers_queue_and_meta");
    write_ctrl(1, 0, 0);
    fill_req_hold = 1;
    for (int index = 0; index < 90; index++)
      write_beat(27'h0420000 + 16 * index, index % 16, random_beat(), partial_mask(50));
    for (int index = 0; index < 10; index++)
      write_full_block(27'h0420000 + 16 * index + 1, random_block(STYLE_RANGE1));
    step(250);
    flush_command(taken);
    step(30);
    fill_req_hold = 0;
    flush_wait(30000);
    wait_writes();
    flush_all();
    write_ctrl(1, 1, 0);

    start_case("flush_with_traffic");
    traffic_on = 1;
    fork
      random_traffic(27'h0430000, 24, 5, 10);
    join_none
    step(700);
    flush_all();
    step(300);
    flush_all();
    stop_traffic();

    start_case("flush_command_behind_probe_hits");
    probe_hit_stream_on = 1;
    fork
      probe_hit_stream(27'h0438100);
    join_none
    step(300);
    block = 27'h0438001;
    write_beat(block, 3, random_beat(), 16'h0f0f);
    step(40);
    start = cycle;
    flush_command(taken);
    if (!taken)
      fail("FLUSH command refused");
    step(2000);
    if (packet_done_cycle.exists(block) && packet_done_cycle[block] > start)
      fail($sformatf("block %h of the flush command left %0d cycles after it, ahead of pending probe hits",
                     block, packet_done_cycle[block] - start));
    probe_hit_stream_on = 0;
    step(2);
    wait_writes();
    wait_probes();
    flush_wait(20000);

    start_case("flush_full_en_off");
    write_ctrl(1, 0, 0);
    step(40);
    block = 27'h0440000;
    write_full_block(block, random_block(STYLE_RANGE7));
    wait_writes();
    expect_no_packet(block, 400, "FULL_EN is 0");
    flush_all();
    write_ctrl(1, 1, 0);

    start_case("flush_age");
    write_ctrl(1, 0, 1);
    for (int threshold = 1; threshold <= 3; threshold++) begin
      write_age(threshold);
      step(60);
      block = 27'h0450000 + threshold;
      start = cycle;
      write_beat(block, 6, random_beat(), partial_mask(50));
      wait_writes();
      wait_packet(block, start, 16 * threshold + 300, "age flush");
      if (packet_done_cycle.exists(block) &&
          packet_done_cycle[block] - last_beat_cycle[block] < 16 * (threshold - 1) + 20)
        fail($sformatf("block aged out %0d cycles after its write with AGE.THRESHOLD %0d",
                       packet_done_cycle[block] - last_beat_cycle[block], threshold));
    end

    // One beat of a new block at a random phase of the tick. The packet needs
    // the 16 beats of a fill, which bounds the latency from below.
    start_case("flush_age_tick");
    write_ctrl(1, 0, 1);
    for (int round = 0; round < 9; round++) begin
      threshold = (round < 3) ? 2 : ((round < 6) ? 5 : 16);
      if (round % 3 == 0) begin
        write_age(threshold);
        step(60);
      end
      block = 27'h0458000 + round;
      preload_block(block, STYLE_RANDOM);
      step(random_range(0, 15));
      write_beat(block, random_range(0, 15), random_beat(), partial_mask(50));
      wait_writes();
      wait_packet(block, last_beat_cycle[block], 16 * threshold + AGE_ALLOCATE + 100, "age flush within its tick");
      if (packet_done_cycle.exists(block) && packet_done_cycle[block] > last_beat_cycle[block]) begin
        elapsed = int'(packet_done_cycle[block] - last_beat_cycle[block]);
        $display("NOTE block %h with AGE.THRESHOLD %0d written back %0d cycles after its beat",
                 block, threshold, elapsed);
        if (elapsed <= 16 * (threshold - 1) + 20)
          fail($sformatf("block aged out %0d cycles after its only beat with AGE.THRESHOLD %0d, before %0d ticks",
                         elapsed, threshold, threshold));
        if (elapsed > 16 * threshold + AGE_ALLOCATE + 48)
          fail($sformatf("block aged out %0d cycles after its only beat with AGE.THRESHOLD %0d, later than %0d",
                         elapsed, threshold, 16 * threshold + AGE_ALLOCATE + 48));
      end
      wait_quiet(20);
    end
    write_ctrl(1, 1, 0);
    write_age(8'h10);
  endtask

  // ==========================================================================
  // tracker_full
  // ==========================================================================

  // ENTRIES - 5 with ENTRIES at 35
  localparam int        CAPACITY_LIMIT = 30;
  localparam bit [26:0] CAPACITY_BASE  = 27'h0530000;

  task automatic capacity_block(int index);
    preload_block(CAPACITY_BASE + index, STYLE_RANDOM);
    write_beat(CAPACITY_BASE + index, index % 16, random_beat(), partial_mask(50));
  endtask

  task automatic expect_no_blocks(int cycles, string what);
    longint blocks;
    blocks = cnt_blocks;
    step(cycles);
    if (cnt_blocks != blocks)
      fail($sformatf("%s: %0d blocks written back with no flush reason", what, cnt_blocks - blocks));
  endtask

  task automatic expect_only_packet(bit [26:0] block, longint after, int cycles, string what);
    step(cycles);
    foreach (packet_done_cycle[addr])
      if (addr != block && packet_done_cycle[addr] > after)
        fail($sformatf("%s: block %h written back besides the oldest block %h", what, addr, block));
  endtask

  task automatic run_tracker_full();
    longint last_accept;
    longint start;
    int     accepted;
    bit     hit;

    start_case("tracker_full_stall");
    write_ctrl(1, 0, 0);
    fill_delay = 6;
    for (int index = 0; index < 120; index++)
      write_beat(27'h0500000 + index, random_range(0, 15), random_beat(), partial_mask(60));
    wait_writes(30000);
    flush_all();

    // Beats that landed in the skid slots of the queue
    start_case("probe_skid_full_tracker");
    fill_delay    = 4;
    fill_req_hold = 1;
    for (int index = 0; index < 90; index++)
      write_beat(27'h0510000 + index, random_range(0, 15), random_beat(), partial_mask(60));
    last_accept = cycle;
    start       = cycle;
    while (cycle - last_accept < 40 && cycle - start < 2000) begin
      if (last_write_cycle > last_accept)
        last_accept = last_write_cycle;
      step();
    end
    accepted = cnt_beats_since(27'h0510000, 90);
    $display("NOTE %0d beats taken before the queue stopped", accepted);
    for (int index = 1; index <= 10 && index <= accepted; index++)
      probe_block(27'h0510000 + accepted - index);
    probe_block(27'h0510000);
    wait_probes();
    step(100);
    fill_req_hold = 0;
    wait_writes(30000);
    step(200);
    flush_all();

    start_case("tracker_full_fill_gaps");
    fill_gap_percent = 30;
    fill_delay       = 9;
    for (int index = 0; index < 100; index++) begin
      write_beat(27'h0520000 + index, random_range(0, 15), random_beat(), partial_mask(60));
      if (index % 10 == 9)
        write_full_block(27'h0528000 + index, random_block(STYLE_RANGE7));
    end
    wait_writes(30000);
    flush_all();
    fill_gap_percent = 0;
    fill_delay       = 4;
    write_ctrl(1, 1, 0);

    // Single partial beats of new blocks into an empty tracker. The second
    // half keeps the flush engine and its selection busy with two probe hits
    // while the count passes the threshold, so the request must persist.
    start_case("capacity_threshold");
    wait_quiet(100);
    for (int index = 0; index < CAPACITY_LIMIT; index++)
      capacity_block(index);
    wait_writes();
    expect_no_blocks(300, $sformatf("%0d partly covered blocks collecting", CAPACITY_LIMIT));
    start = cycle;
    capacity_block(CAPACITY_LIMIT);
    wait_writes();
    wait_packet(CAPACITY_BASE, start, 400, "capacity flush of the oldest block");
    expect_only_packet(CAPACITY_BASE, start, 300, "capacity flush past the threshold");

    fill_req_hold = 1;
    probe_block(CAPACITY_BASE + 1);
    probe_block(CAPACITY_BASE + 2);
    wait_probes();
    step(60);
    capacity_block(CAPACITY_LIMIT + 1);
    capacity_block(CAPACITY_LIMIT + 2);
    wait_writes();
    step(100);
    capacity_block(CAPACITY_LIMIT + 3);
    wait_writes();
    step(100);
    if (packet_done_cycle.exists(CAPACITY_BASE + 1) && packet_done_cycle[CAPACITY_BASE + 1] > start)
      fail("bench: probe hit flush ended while its fill request was held");
    start = cycle;
    fill_req_hold = 0;
    wait_packet(CAPACITY_BASE + 1, start, 400, "first probe hit");
    wait_packet(CAPACITY_BASE + 2, start, 400, "second probe hit");
    wait_packet(CAPACITY_BASE + 3, start, 400, "capacity flush held behind a busy selection");
    for (int index = 4; index <= CAPACITY_LIMIT + 3; index++)
      if (packet_done_cycle.exists(CAPACITY_BASE + index) && packet_done_cycle[CAPACITY_BASE + index] > start)
        fail($sformatf("capacity flush took block %0d of the run as well", index));
    expect_no_blocks(300, "back at the threshold after the capacity flush");
    flush_all();
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================

  task automatic run_backpressure();
    bit [26:0] block;
    bit        hit;
    longint    start;
    int        latency;

    // The second copy's fill must wait for the first copy's writeback. The
    // later variants select the second copy during the first one's pass 1,
    // at two addresses that hold every address bit at 1 and at 0.
    start_case("fill_after_writeback");
    for (int variant = 0; variant < 28; variant++) begin
      if (variant < 4)
        block = 27'h0600000 + variant;
      else
        block = (variant % 2 ? 27'h5555555 : 27'h2aaaaaa) ^ (27'(variant) << 21);
      preload_block(block, variant % 2 ? STYLE_RANGE7 : STYLE_RANDOM);
      wb_hold = 1;
      write_beat(block, 2, near_beat(block, 2, 2), partial_mask(50));
      write_beat(block, 9, near_beat(block, 9, 2), partial_mask(50));
      wait_writes();
      probe_now(block, hit);
      step(variant < 2 ? 120 : (variant < 4 ? 30 : 4 * ((variant - 4) / 2)));
      write_beat(block, 2, near_beat(block, 2, 2), partial_mask(50));
      write_beat(block, 12, near_beat(block, 12, 2), partial_mask(50));
      wait_writes();
      probe_now(block, hit);
      step(150);
      wb_hold = 0;
      wait_retired(block, 1000, "second copy after the first writeback");
    end

    // Bank 0 rows held while the other banks take a stream whose rows and
    // data also reach bank 0's address and data pins
    start_case("bank0_idle_contents");
    for (int variant = 0; variant < 2; variant++) begin
      block = 27'h0608000 + variant;
      preload_block(block, STYLE_RANDOM);
      for (int beat = 0; beat < 16; beat += 4)
        write_beat(block, beat, random_beat(), variant == 0 ? partial_mask(50) : 16'hffff);
      for (int index = 0; index < 24; index++)
        for (int beat = 0; beat < 16; beat++)
          if (beat % 4 != 0)
            write_beat(27'h0608100 + 16 * variant + index % 12, beat, random_beat(), partial_mask(60));
      wait_writes();
      step(100);
      probe_now(block, hit);
      wait_retired(block, 600, "bank 0 rows after an idle stretch");
      flush_all();
    end

    // Probe hit flush against a same-bank write stream
    start_case("probe_hit_same_bank_stream");
    block = 27'h0610000;
    preload_block(block, STYLE_RANDOM);
    write_beat(block, 1, random_beat(), partial_mask(50));
    write_beat(block, 6, random_beat(), partial_mask(50));
    wait_writes();
    for (int index = 0; index < 600; index++)
      write_beat(27'h0611000 + index / 8, 4 * (index % 4), random_beat(), partial_mask(60));
    step(100);
    probe_block(block);
    wait_probes();
    start = last_probe_cycle[block] + 2;
    wait_packet(block, start, 700, "probe hit flush under a same-bank stream");
    if (packet_done_cycle.exists(block) && packet_done_cycle[block] > start) begin
      latency = int'(packet_done_cycle[block] - start);
      $display("NOTE flush under a same-bank stream took %0d cycles", latency);
    end
    if (write_queue.size() == 0)
      fail("same-bank stream ended before the flush under load was measured");
    wait_writes();

    // Fill data with gaps while bank 0 is busy, so fill_ready may toggle
    start_case("fill_ready_toggle");
    fill_gap_percent = 40;
    for (int index = 0; index < 500; index++)
      write_beat(27'h0621000 + index / 8, 4 * (index % 4), random_beat(), partial_mask(60));
    for (int index = 0; index < 6; index++) begin
      block = 27'h0620000 + index;
      write_beat(block, 5, random_beat(), partial_mask(50));
      step(40);
      probe_block(block);
    end
    wait_writes();
    wait_probes();
    fill_gap_percent = 0;
    $display("NOTE fill_ready changed %0d times during fills", fill_ready_toggles);

    // Raw block at one beat a cycle, wb_ready low for one cycle mid-packet
    start_case("raw_writeback_wb_stall");
    flush_all();
    wait_quiet(300);
    for (int variant = 0; variant < 3; variant++) begin
      block = 27'h0630000 + 16 * variant;
      wb_drop_after = 3 + 4 * variant;
      write_full_block(block, random_block(STYLE_RANDOM));
      wait_writes();
      flush_watch[block] = last_beat_cycle[block];
      start = cycle;
      wait_packet(block, start, 400, "raw block with a wb_ready drop");
      if (wb_drop_after != -1)
        fail("bench: wb_ready was not dropped inside the packet");
      if (last_code[block] != CODE_RAW)
        fail("random block not sent raw");
      if (packet_done_cycle[block] - packet_start_cycle[block] != 16)
        fail($sformatf("raw packet took %0d cycles from first to last beat with one wb_ready drop, expected 16",
                       packet_done_cycle[block] - packet_start_cycle[block]));
      if (last_flush_latency > 49)
        fail($sformatf("raw flush with one wb_ready drop took %0d cycles", last_flush_latency));
      wait_quiet(200);
    end

    start_case("random_backpressure");
    wb_ready_percent       = 40;
    fill_req_ready_percent = 50;
    fill_gap_percent       = 30;
    traffic_on = 1;
    fork
      random_traffic(27'h0640000, 20, 10, 10);
    join_none
    step(3000);
    stop_traffic();
    flush_all();
    wb_ready_percent       = 100;
    fill_req_ready_percent = 100;
    fill_gap_percent       = 0;
  endtask

  // ==========================================================================
  // meta
  // ==========================================================================

  // Block of tag t, set s and slot k
  function automatic bit [26:0] meta_block(int tag, int set, int slot);
    return {tag[14:0], set[7:0], slot[3:0]};
  endfunction

  // Victims and fills of one set come in the order of its updates, while
  // sets interleave freely
  task automatic check_line_order(int unsigned seen [$], int from, int unsigned expected [int][$], string what);
    int unsigned line;
    int          faults;
    faults = 0;
    for (int index = from; index < seen.size(); index++) begin
      line = seen[index];
      if (!expected.exists(line % 256) || expected[line % 256].size() == 0) begin
        faults++;
        if (faults <= 5)
          fail($sformatf("unexpected %s of line %h", what, line));
      end else if (expected[line % 256][0] != line) begin
        faults++;
        if (faults <= 5)
          fail($sformatf("%s of line %h where the pseudo-LRU order gives line %h",
                         what, line, expected[line % 256][0]));
        void'(expected[line % 256].pop_front());
      end else begin
        void'(expected[line % 256].pop_front());
      end
    end
    foreach (expected[set])
      if (expected[set].size() > 0) begin
        faults++;
        if (faults <= 5)
          fail($sformatf("no %s of line %h", what, expected[set][0]));
      end
  endtask

  function automatic bit same_lines(int unsigned seen [$], int unsigned wanted [$]);
    if (seen.size() != wanted.size())
      return 0;
    foreach (seen[index])
      if (seen[index] != wanted[index])
        return 0;
    return 1;
  endfunction

  function automatic string line_list(int unsigned lines [$]);
    string text;
    text = "";
    foreach (lines[index])
      text = {text, (index == 0) ? "" : " ", $sformatf("%06h", lines[index][22:0])};
    return {"(", text, ")"};
  endfunction

  // Four rounds fill every set, the rest update it
  localparam int META_ROUNDS = 8;

  task automatic run_meta();
    bit [26:0]       block;
    bit [31:0]       value;
    bit              error;
    meta_cache_model cache;
    int              set;
    int              tag;
    int              lines;
    int              start_lines;
    longint          flush_cycle;
    bit [31:0]       status;
    bit              taken;
    meta_outcome_t   outcome;
    int unsigned     expected_fills [int][$];
    int unsigned     expected_wbs   [int][$];
    int              first_fill;
    int              first_wb;

    // Every set filled with four tags, then updated from eight, each line
    // dirty, so that every miss of a full set names its pseudo-LRU victim
    // by a line writeback
    start_case("meta_plru_victim");
    cache = new();
    step(300);
    first_fill = line_fill_log.size();
    first_wb   = line_wb_log.size();
    for (int round = 0; round < META_ROUNDS; round++) begin
      for (int index = 0; index < 256; index++) begin
        set     = (index * 97 + round * 31) % 256;
        tag     = (round < 4) ? round : random_range(0, 7);
        block   = meta_block(8'h40 + tag, set, random_range(0, 15));
        outcome = cache.update(block[26:4]);
        if (!outcome.hit)
          expected_fills[set].push_back(block[26:4]);
        if (outcome.evicts)
          expected_wbs[set].push_back(outcome.victim);
        write_full_block(block, random_block(STYLE_FLAT));
        while (write_queue.size() > 64)
          step();
      end
    end
    wait_writes();
    wait_quiet(60);
    check_line_order(line_fill_log, first_fill, expected_fills, "line fill");
    check_line_order(line_wb_log, first_wb, expected_wbs, "line writeback");
    flush_all();

    // Every dirty line offered to a held writeback port by the flush command.
    // The command scans the sets in turn, so the port is held until the
    // first line waits there and then for a whole scan.
    start_case("meta_victims_outstanding");
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 10; index++)
        write_full_block(meta_block(8'h70 + round, 8'h80 + 3 * index, index), random_block(STYLE_RANGE1));
      wait_writes();
      wait_quiet(60);
      start_lines = line_wb_log.size();
      wb_hold     = 1;
      flush_command(taken);
      if (!taken)
        fail("FLUSH refused with no command in progress");
      flush_cycle = cycle;
      while (!(wb_valid === 1'b1 && wb_kind === 1'b1) && cycle - flush_cycle < 3000)
        step();
      if (cycle - flush_cycle >= 3000)
        fail("no line writeback offered within 3000 cycles of the flush command");
      step(1500);
      read_status(status);
      if (status[0] !== 1'b1)
        fail("STATUS.BUSY clear while every dirty line waits at a held writeback port");
      if (line_wb_log.size() != start_lines)
        fail("bench: a line writeback was accepted while wb_ready was held low");
      apb_read(REG_META_EVICT, value, error);
      wb_hold          = 0;
      wb_ready_percent = (round == 0) ? 100 : 35;
      flush_wait(5000);
      wb_ready_percent = 100;
      lines = 0;
      for (int index = 0; index < 10; index++) begin
        block = meta_block(8'h70 + round, 8'h80 + 3 * index, index);
        if (line_done_cycle.exists(block[26:4]) && line_done_cycle[block[26:4]] > flush_cycle)
          lines++;
      end
      if (lines != 10)
        fail($sformatf("flush command ended with %0d of 10 dirty lines written back", lines));
      apb_read(REG_META_EVICT, value, error);
    end

    // A core reset while an update waits for its line fill, then the
    // replacement order of that set and its neighbour from empty
    start_case("meta_plru_after_reset");
    for (int variant = 0; variant < 2; variant++) begin
      set = 8'h5a + 2 * variant;
      write_full_block(meta_block(8'h50, set, 1), random_block(STYLE_FLAT));
      fill_req_hold = 1;
      flush_cycle   = cycle;
      while (!(fill_req_valid === 1'b1 && fill_req_kind === 1'b1) && cycle - flush_cycle < 1000)
        step();
      if (cycle - flush_cycle >= 1000)
        fail("bench: no line fill request to reset into");
      step(variant * 3);
      core_reset_pulse();
      wait_core_running();
      fill_req_hold = 0;
      step(300);
      cache = new();
      expected_fills.delete();
      expected_wbs.delete();
      first_fill = line_fill_log.size();
      first_wb   = line_wb_log.size();
      for (int round = 0; round < META_ROUNDS; round++) begin
        for (int neighbour = 0; neighbour < 2; neighbour++) begin
          tag     = (round < 4) ? round : random_range(0, 7);
          block   = meta_block(8'h48 + tag, set + neighbour, random_range(0, 15));
          outcome = cache.update(block[26:4]);
          if (!outcome.hit)
            expected_fills[set + neighbour].push_back(block[26:4]);
          if (outcome.evicts)
            expected_wbs[set + neighbour].push_back(outcome.victim);
          write_full_block(block, random_block(STYLE_FLAT));
        end
      end
      wait_writes();
      wait_quiet(60);
      check_line_order(line_fill_log, first_fill, expected_fills, "line fill");
      check_line_order(line_wb_log, first_wb, expected_wbs, "line writeback");
      flush_all();
    end

    // Eight tags of one set after a core reset, each update waiting for the
    // packet before it. The fills take ways 0 to 3, updates of ways 0 and 2
    // follow, and the tree bits then name ways 1, 3, 0 and 2 as the next
    // four victims. Bits that pointed at the way last used would name way 2
    // first.
    start_case("meta_plru_touch_order");
    begin : plru_touch_order
      int          touch  [10] = '{0, 1, 2, 3, 0, 2, 4, 5, 6, 7};
      int          victim [4]  = '{1, 3, 0, 2};
      int unsigned wanted [$];
      int unsigned seen   [$];

      set = 8'hc3;
      core_reset_pulse();
      wait_core_running();
      step(300);
      first_fill = line_fill_log.size();
      first_wb   = line_wb_log.size();
      foreach (touch[index]) begin
        block = meta_block(8'ha0 + touch[index], set, index);
        write_full_block(block, random_block(STYLE_FLAT));
        wait_writes();
        wait_retired(block, 2000, "pseudo-LRU order");
      end
      wait_quiet(60);

      wanted.delete();
      foreach (victim[index])
        wanted.push_back(meta_block(8'ha0 + victim[index], set, 0) >> 4);
      seen.delete();
      for (int index = first_wb; index < line_wb_log.size(); index++)
        seen.push_back(line_wb_log[index]);
      if (!same_lines(seen, wanted))
        fail($sformatf("line writebacks %s of set %h, the pseudo-LRU bits give %s",
                       line_list(seen), set[7:0], line_list(wanted)));

      wanted.delete();
      for (int index = 0; index < 8; index++)
        wanted.push_back(meta_block(8'ha0 + index, set, 0) >> 4);
      seen.delete();
      for (int index = first_fill; index < line_fill_log.size(); index++)
        seen.push_back(line_fill_log[index]);
      if (!same_lines(seen, wanted))
        fail($sformatf("line fills %s of set %h, expected %s", line_list(seen), set[7:0], line_list(wanted)));
      flush_all();
    end

    start_case("meta_update_during_fill");
    for (int slot = 0; slot < 16; slot++)
      write_full_block(meta_block(3, 8'h11, slot), random_block(slot % 4));
    wait_writes();
    flush_all();

    // Five tags in one four-way set, so each line is evicted just before its next update
    start_case("meta_fill_after_victim");
    wb_ready_percent = 30;
    for (int round = 0; round < 6; round++) begin
      for (int tag = 0; tag < 6; tag++) begin
        block = meta_block(16 + tag, 8'h37, round % 16);
        write_full_block(block, random_block((round + tag) % 4));
      end
    end
    wait_writes();
    wait_quiet(50);
    wb_ready_percent = 100;
    apb_read(REG_META_MISS, value, error);
    apb_read(REG_META_EVICT, value, error);
    flush_all();

    start_case("meta_victim_wb_held");
    for (int round = 0; round < 4; round++) begin
      for (int tag = 0; tag < 6; tag++) begin
        block = meta_block(32 + tag, 8'h52, round);
        write_full_block(block, random_block((round * 3 + tag) % 4));
        if (tag == 4)
          wb_hold = 1;
      end
      wait_writes();
      step(150);
      wb_hold = 0;
      wait_quiet(30);
    end
    flush_all();

    // Copy A waits for the writeback port behind a metadata victim while
    // copy B of the same block wants its fill
    start_case("murphi_fill_before_packet_start");
    for (int variant = 0; variant < 3; variant++) begin
      for (int tag = 0; tag < 4; tag++)
        write_full_block(meta_block(200 + tag + 8 * variant, 8'h44 + variant, 0), random_block(STYLE_FLAT));
      wait_writes();
      wait_quiet(60);
      wb_hold = 1;
      write_full_block(meta_block(204 + 8 * variant, 8'h44 + variant, 0), random_block(STYLE_RANGE1));
      block = meta_block(300 + variant, 8'h60, 2);
      preload_block(block, STYLE_RANDOM);
      write_beat(block, 1, random_beat(), partial_mask(50));
      wait_writes();
      step(20);
      probe_block(block);
      wait_probes();
      step(80);
      write_beat(block, 1, random_beat(), partial_mask(50));
      write_beat(block, 14, random_beat(), partial_mask(50));
      wait_writes();
      probe_block(block);
      wait_probes();
      step(120);
      wb_hold = 0;
      wait_retired(block, 1000, "second copy after a copy behind a victim");
    end
    flush_all();

    start_case("meta_many_sets");
    for (int index = 0; index < 160; index++) begin
      block = meta_block(64 + index % 7, (index * 37) % 256, index % 16);
      write_full_block(block, random_block(index % 4));
      if (index % 3 == 0)
        write_beat(meta_block(80 + index % 5, (index * 11) % 256, 3), 4, random_beat(), partial_mask(50));
    end
    wait_writes();
    apb_read(REG_META_MISS, value, error);
    apb_read(REG_META_EVICT, value, error);
    flush_all();
    apb_read(REG_META_EVICT, value, error);

    start_case("meta_partial_with_fills");
    fill_gap_percent = 20;
    for (int index = 0; index < 40; index++) begin
      block = meta_block(96 + index % 6, 8'h37, index % 16);
      preload_block(block, index % 4);
      write_beat(block, index % 16, near_beat(block, index % 16, 1), partial_mask(50));
      if (index % 4 == 3)
        probe_block(block);
    end
    wait_writes();
    fill_gap_percent = 0;
    flush_all();
  endtask

  // ==========================================================================
  // apb
  // ==========================================================================

  task automatic run_apb();
    bit [31:0]   value;
    bit          error;
    int          id_flush;
    int          id_status;
    apb_result_t result;
    bit [26:0]   block;

    start_case("apb_reset_values");
    apb_read(REG_CTRL, value, error);
    apb_read(REG_AGE, value, error);
    check_status(0, 0, 0, "after power-on reset");
    for (int index = 0; index < 7; index++)
      apb_read(REG_BEATS + 4 * index, value, error);

    start_case("apb_read_write");
    apb_write(REG_CTRL, 32'hffff_fff8, error);
    apb_read(REG_CTRL, value, error);
    apb_write(REG_CTRL, 32'hffff_ffff, error);
    apb_read(REG_CTRL, value, error);
    apb_write(REG_AGE, 32'hffff_ff5a, error);
    apb_read(REG_AGE, value, error);
    apb_write(REG_STATUS, 32'hffff_ffff, error);
    check_status(0, 0, 0, "STATUS written");
    apb_write(REG_CTRL, 32'h3, error);
    apb_write(REG_AGE, 32'h10, error);
    apb_read(REG_CTRL, value, error);
    apb_read(REG_AGE, value, error);

    start_case("apb_unmapped");
    apb_read(12'h02c, value, error);
    apb_read(12'h030, value, error);
    apb_read(12'h100, value, error);
    apb_read(12'hffc, value, error);
    apb_read(12'h002, value, error);
    apb_write(12'h02c, 32'h1, error);
    apb_write(12'h800, 32'h1, error);
    apb_read(REG_CTRL, value, error);

    // STATUS read in the transfer right after the FLUSH write
    start_case("status_after_flush_write");
    for (int variant = 0; variant < 4; variant++) begin
      wb_hold = (variant == 1);
      if (variant >= 1)
        write_beat(27'h0700000 + variant, 3, random_beat(), partial_mask(50));
      if (variant == 3)
        write_full_block(27'h0700010, random_block(STYLE_RANDOM));
      wait_writes();
      apb_start(1, REG_FLUSH, 1, id_flush);
      apb_start(0, REG_STATUS, 0, id_status);
      apb_finish(id_flush, result);
      apb_finish(id_status, result);
      if (result.data[0] !== 1'b1)
        fail($sformatf("STATUS right after the FLUSH write shows BUSY clear (variant %0d)", variant));
      step(60);
      wb_hold = 0;
      flush_wait(3000);
    end

    start_case("apb_counters");
    traffic_on = 1;
    fork
      random_traffic(27'h0710000, 12, 20, 10);
    join_none
    for (int round = 0; round < 6; round++) begin
      step(150);
      for (int index = 0; index < 7; index++)
        apb_read(REG_BEATS + 4 * index, value, error);
    end
    stop_traffic();
    flush_all();
    wait_quiet(100);
    for (int index = 0; index < 7; index++)
      apb_read(REG_BEATS + 4 * index, value, error);

    start_case("apb_compress_off");
    write_ctrl(0, 1, 0);
    step(60);
    check_core_config(27'h0720000, 0, 1, "COMPRESS_EN 0");
    write_ctrl(1, 1, 0);
    step(60);
    check_core_config(27'h0720001, 1, 1, "COMPRESS_EN 1");

    start_case("apb_full_en_off");
    write_ctrl(1, 0, 0);
    step(60);
    check_core_config(27'h0720002, 1, 0, "FULL_EN 0");
    write_ctrl(1, 1, 0);
    step(60);
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================

  task automatic run_reset_core();
    bit [26:0]   block;
    int          id_read;
    int          id_flush;
    int          id_status;
    apb_result_t result;
    bit          error;
    bit          taken;
    bit [31:0]   value;
    realtime     reset_time;
    realtime     end_time;
    longint      start;
    bit          hit;

    // Reset the core with the configuration written an odd and an even number of times
    start_case("reset_core_config_parity");
    for (int parity = 1; parity >= 0; parity--) begin
      write_ctrl(0, 0, 0);
      write_age(8'h20);
      config_parity(parity);
      step(80);
      for (int index = 0; index < 4; index++)
        write_beat(27'h0800000 + 16 * parity + index, 2 * index, random_beat(), partial_mask(50));
      write_full_block(27'h0800008 + 16 * parity, random_block(STYLE_FLAT));
      wait_writes();
      wb_hold = 1;
      flush_command(taken);
      step(60);
      apb_start(0, REG_BEATS, 0, id_read);
      while (apb_state == 0)
        step();
      apb_step(1);
      reset_time = $realtime;
      fork
        core_reset_pulse();
        first_core_access(27'h0800020 + 16 * parity);
        begin
          @(posedge rst_core_n);
          apb_start(0, REG_STATUS, 0, id_status);
        end
      join
      apb_finish(id_read, result);
      end_time = $realtime;
      if (end_time < reset_time)
        $display("NOTE counter read ended before the core reset");
      apb_finish(id_status, result);
      wb_hold = 0;
      wait_core_running();
      step(300);
      check_status(0, 0, 1, "after a core reset during a flush");
      apb_read(REG_CTRL, value, error);
      apb_read(REG_AGE, value, error);
      apb_read(REG_BEATS, value, error);
      block = 27'h0800010 + 16 * parity;
      write_full_block(block, random_block(STYLE_FLAT));
      wait_writes();
      expect_no_packet(block, 300, "core reset: FULL_EN written 0");
      expect_no_packet(27'h0800020 + 16 * parity, 1, "core reset: phantom flush");
      flush_all();
      if (!last_code.exists(block) || last_code[block] != CODE_RAW)
        fail("after a core reset the core does not use COMPRESS_EN 0 as written");
      check_status(0, 0, 0, "flush after the aborted one");
      write_ctrl(1, 1, 0);
      write_age(8'h10);
    end

    // A counter read pending when the core reset asserts, after an odd or
    // even number of reads, then reads of the cleared counters
    start_case("reset_core_pending_counter_read");
    for (int variant = 0; variant < 12; variant++) begin
      for (int index = 0; index < 4; index++)
        write_beat(27'h0808000 + 16 * variant + index, index, random_beat(), partial_mask(50));
      wait_writes();
      for (int index = 0; index <= variant % 2; index++)
        apb_read(REG_BEATS + 4 * index, value, error);
      apb_start(0, REG_BEATS, 0, id_read);
      while (apb_state == 0)
        step();
      #(1.5 * (variant / 2) * apb_period_ns / 2.0);
      fork
        core_reset_pulse();
        begin
          apb_finish(id_read, result);
          end_time = $realtime;
        end
      join
      if (end_time < core_reset_time)
        $display("NOTE counter read ended before the core reset");
      wait_core_running();
      step(40);
      for (int round = 0; round < 3; round++) begin
        write_beat(27'h0808000 + 16 * variant + 8, round, random_beat(), partial_mask(50));
        wait_writes();
        for (int index = 0; index < (round == 0 ? 7 : 1); index++) begin
          apb_read(REG_BEATS + 4 * index, value, error);
          if (error)
            fail($sformatf("counter read %0d after a core reset ended with pslverr", round));
        end
      end
      if (value != 3)
        fail($sformatf("BEATS reads %0d after a core reset and 3 beats", value));
    end
    flush_all();

    // Core reset while a fill and a writeback are in progress
    start_case("reset_core_mid_fill_wb");
    for (int variant = 0; variant < 6; variant++) begin
      block = 27'h0810000 + 16 * variant;
      preload_block(block, STYLE_RANDOM);
      write_beat(block, 3, random_beat(), partial_mask(50));
      write_beat(block, 11, random_beat(), partial_mask(50));
      write_full_block(block + 1, random_block(STYLE_RANDOM));
      wait_writes();
      wb_ready_percent = 60;
      probe_block(block);
      start = cycle;
      if (variant < 3) begin
        while (!(fill_busy && fill_kind_q == 1'b0 && fill_index >= 5 * variant) && cycle - start < 400)
          step();
      end else begin
        while (!(wb_open && wb_beats >= 4 * (variant - 3) + 1) && cycle - start < 400)
          step();
      end
      if (cycle - start >= 400)
        fail("bench: no fill or writeback in progress to reset into");
      fork
        core_reset_pulse();
        begin
          @(posedge rst_core_n);
          write_beat(block + 2, 7, random_beat(), partial_mask(50));
        end
      join
      wb_ready_percent = 100;
      wait_writes();
      step(2);
      probe_now(block + 2, hit);
      if (!hit)
        fail("probe of a block written right after a core reset missed");
      wait_retired(block + 2, 800, "fill right after a core reset");
    end

    // Core reset while a flush command is in progress
    start_case("reset_core_during_flush");
    for (int variant = 0; variant < 3; variant++) begin
      for (int index = 0; index < 6; index++)
        write_beat(27'h0820000 + 16 * variant + index, index, random_beat(), partial_mask(50));
      wait_writes();
      wb_hold = (variant != 2);
      flush_command(taken);
      step(variant == 2 ? 20 : 50);
      fork
        core_reset_pulse(variant == 1 ? 120.0 : RESET_NS);
        begin
          if (variant == 1) begin
            #(60.0);
            apb_write(REG_FLUSH, 1, error);
            if (!error)
              fail("FLUSH write during a core reset ended without pslverr");
          end
        end
      join
      wb_hold = 0;
      wait_core_running();
      step(40);
      check_status(0, 0, variant == 2 ? -1 : 1, "after a core reset during a flush");
      // A new command right away must neither clear early nor stick
      write_beat(27'h0828000 + variant, 5, random_beat(), partial_mask(50));
      write_full_block(27'h0828010 + variant, random_block(STYLE_RANDOM));
      wait_writes();
      wb_ready_percent = 50;
      flush_all();
      wb_ready_percent = 100;
      check_status(0, 0, 0, "second flush after a core reset");
    end

    // Core resets with no command open, after an aborted and after a
    // completed command, must leave ABORTED as the last command ended
    start_case("reset_core_after_abort");
    write_beat(27'h0824000, 4, random_beat(), partial_mask(50));
    wait_writes();
    wb_hold = 1;
    flush_command(taken);
    step(40);
    core_reset_pulse();
    wb_hold = 0;
    wait_core_running();
    step(40);
    check_status(0, 0, 1, "after a core reset during a flush");
    core_reset_pulse();
    wait_core_running();
    step(40);
    check_status(0, 0, 1, "after a second core reset with no command");
    write_beat(27'h0824001, 4, random_beat(), partial_mask(50));
    wait_writes();
    flush_all();
    check_status(0, 0, 0, "after a completed command");
    core_reset_pulse();
    wait_core_running();
    step(40);
    check_status(0, 0, 0, "after a core reset that met no command");

    start_case("reset_core_mid_traffic");
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1;
      fork
        random_traffic(27'h0830000 + 27'h100 * round, 16, 10, 20);
      join_none
      step(random_range(200, 500));
      core_reset_pulse();
      step(random_range(50, 200));
      stop_traffic();
      flush_all();
    end

    crossing_sweep(RESET_CORE);
  endtask

  // ==========================================================================
  // reset_apb
  // ==========================================================================

  task automatic run_reset_apb();
    int          id_read;
    apb_result_t result;
    bit          error;
    bit          taken;
    bit [31:0]   value;
    bit [26:0]   block;

    start_case("reset_apb_config_parity");
    for (int parity = 1; parity >= 0; parity--) begin
      write_ctrl(0, 0, 0);
      write_age(8'h30);
      config_parity(parity);
      step(80);
      for (int index = 0; index < 4; index++)
        write_beat(27'h0900000 + 16 * parity + index, 3 * index, random_beat(), partial_mask(50));
      wait_writes();
      wb_hold = 1;
      flush_command(taken);
      step(60);
      apb_start(0, REG_BLOCKS, 0, id_read);
      while (apb_state == 0)
        step();
      apb_step(1);
      fork
        apb_reset_pulse();
        begin
          @(posedge rst_apb_n);
          apb_start(0, REG_CTRL, 0, id_read);
        end
      join
      apb_finish(id_read, result);
      wb_hold = 0;
      wait_apb_running();
      step(100);
      check_status(0, 0, 0, "after an APB reset during a flush");
      apb_read(REG_CTRL, value, error);
      apb_read(REG_AGE, value, error);
      apb_read(REG_BEATS, value, error);
      for (int poll = 0; poll < 8; poll++) begin
        step(40);
        check_status(0, 0, 0, "old flush finishing after an APB reset");
      end
      check_core_config(27'h0900010 + 16 * parity, 1, 1, "APB reset: CTRL back to its reset value");
      flush_all();
    end

    // A new command while the core still finishes the one that the reset orphaned
    start_case("reset_apb_during_flush");
    for (int variant = 0; variant < 3; variant++) begin
      for (int index = 0; index < 6; index++)
        write_beat(27'h0910000 + 16 * variant + index, index, random_beat(), partial_mask(50));
      wait_writes();
      wb_hold = (variant != 2);
      flush_command(taken);
      step(variant == 2 ? 10 : 40);
      apb_reset_pulse();
      for (int index = 0; index < 4; index++)
        write_beat(27'h0918000 + 16 * variant + index, 2 * index + 1, random_beat(), partial_mask(50));
      wait_writes();
      wait_apb_running();
      flush_command(taken);
      if (!taken)
        fail("FLUSH refused after an APB reset");
      step(30);
      wb_hold = 0;
      flush_wait(5000);
    end

    crossing_sweep(RESET_APB);
  endtask

  // ==========================================================================
  // reset_both
  // ==========================================================================

  task automatic run_reset_both();
    bit        taken;
    bit [31:0] value;
    bit        error;
    real       core_start;
    real       apb_start_ns;
    int        id_read;
    apb_result_t result;

    for (int variant = 0; variant < 8; variant++) begin
      case (variant)
        0: start_case("reset_both_together");
        1: start_case("reset_both_core_first");
        2: start_case("reset_both_apb_first");
        3: start_case("reset_both_disjoint");
        4: start_case("reset_both_random");
        default: ;
      endcase
      case (variant)
        0:       begin core_start = 0;  apb_start_ns = 0;  end
        1:       begin core_start = 0;  apb_start_ns = 20; end
        2:       begin core_start = 20; apb_start_ns = 0;  end
        3:       begin core_start = 0;  apb_start_ns = 70; end
        default: begin core_start = random_range(0, 60); apb_start_ns = random_range(0, 60); end
      endcase
      write_ctrl(0, 0, 0);
      traffic_on = 1;
      fork
        random_traffic(27'h0a00000 + 27'h100 * variant, 16, 10, 20);
      join_none
      step(200);
      wb_ready_percent = 50;
      flush_command(taken);
      step(random_range(5, 60));
      fork
        both_reset_pulse(core_start, RESET_NS + (variant >= 4 ? random_range(0, 30) : 0),
                         apb_start_ns, RESET_NS + (variant >= 4 ? random_range(0, 30) : 0));
        begin
          @(posedge rst_apb_n);
          apb_start(0, REG_CTRL, 0, id_read);
          apb_finish(id_read, result);
        end
      join
      wb_ready_percent = 100;
      step(100);
      stop_traffic();
      wait_core_running();
      wait_apb_running();
      step(300);
      check_status(0, 0, -1, "after both resets");
      apb_read(REG_CTRL, value, error);
      apb_read(REG_BEATS, value, error);
      check_core_config(27'h0a08000 + 16 * variant, 1, 1, "both resets: CTRL back to its reset value");
      flush_all();
    end

    crossing_sweep(RESET_BOTH);
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic run_random();
    bit [31:0] value;
    bit        error;
    bit        taken;
    int        choice;

    start_case("random_traffic");
    traffic_on = 1;
    fork
      random_traffic(27'h0b00000, 28, 15, 8);
    join_none
    for (int round = 0; round < 30; round++) begin
      step(random_range(100, 400));
      choice = random_range(0, 19);
      if (round == 10)
        choice = 7;
      if (round == 18)
        choice = 8;
      // Probe hits come before the command, so at this probe rate a command
      // can wait far longer than without contention
      case (choice)
        0, 1: write_ctrl(chance(70), chance(70), chance(30));
        2:    write_age(random_range(1, 6));
        // Probe hits rank above the flush command, so the wait is bounded
        // only once the probes stop.
        3, 4: begin
          flush_command(taken);
          if (!taken)
            fail("FLUSH command refused");
          random_probes_on = 0;
          flush_wait(20000);
          random_probes_on = 1;
        end
        5:    begin
          wb_ready_percent       = random_range(20, 100);
          fill_req_ready_percent = random_range(30, 100);
          fill_gap_percent       = random_range(0, 40);
        end
        6:    apb_read(REG_BEATS + 4 * random_range(0, 6), value, error);
        7:    if (round > 5 && round < 25) core_reset_pulse(RESET_NS + random_range(0, 40));
        8:    if (round > 5 && round < 25) apb_reset_pulse(RESET_NS + random_range(0, 40));
        9:    begin
          wb_hold = 1;
          step(random_range(20, 150));
          wb_hold = 0;
        end
        10:   begin
          fill_req_hold = 1;
          step(random_range(20, 150));
          fill_req_hold = 0;
        end
        default: ;
      endcase
    end
    stop_traffic();
    wb_ready_percent       = 100;
    fill_req_ready_percent = 100;
    fill_gap_percent       = 0;
  endtask
