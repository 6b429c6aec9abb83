// ============================================================================
// pwc_tb_apb.sv  APB master, register model and flush command checks
// ============================================================================

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [11:0] REG_CTRL       = 12'h000;
  localparam bit [11:0] REG_AGE        = 12'h004;
  localparam bit [11:0] REG_FLUSH      = 12'h008;
  localparam bit [11:0] REG_STATUS     = 12'h00c;
  localparam bit [11:0] REG_BEATS      = 12'h010;
  localparam bit [11:0] REG_BLOCKS     = 12'h014;
  localparam bit [11:0] REG_PROBES     = 12'h018;
  localparam bit [11:0] REG_PROBE_HITS = 12'h01c;
  localparam bit [11:0] REG_FILLS      = 12'h020;
  localparam bit [11:0] REG_META_MISS  = 12'h024;
  localparam bit [11:0] REG_META_EVICT = 12'h028;

  localparam int CTRL_COMPRESS_EN = 0;
  localparam int CTRL_FULL_EN     = 1;
  localparam int CTRL_AGE_EN      = 2;

  function automatic bit is_counter(bit [11:0] addr);
    return addr >= REG_BEATS && addr <= REG_META_EVICT && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_register(bit [11:0] addr);
    return addr <= REG_META_EVICT && addr[1:0] == 2'b00;
  endfunction

  // --------------------------------------------------------------------------
  // Master state
  // --------------------------------------------------------------------------

  typedef struct {
    int        id;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
  } apb_request_t;

  typedef struct {
    bit [31:0] data;
    bit        error;
    bit        aborted;
  } apb_result_t;

  event          apb_tick;
  longint        apb_cycle;
  apb_request_t  apb_queue [$];
  apb_request_t  apb_current;
  apb_result_t   apb_results [int];
  int            apb_next_id;
  int            apb_state;
  int            apb_access_edges;
  bit            apb_start_in_reset;
  realtime       apb_start_time;
  longint        apb_start_edge;
  longint        apb_lo [7];
  longint        apb_release_edge = -1;

  // Register model on the APB side
  bit [2:0]      ctrl_value;
  bit [7:0]      age_value;
  int            config_writes;
  bit            flush_open;
  flush_point    flush_at;
  longint        flush_end_edge = -10;
  int            flush_done_count;
  int            flush_abort_count;
  bit            aborted_known;
  bit            aborted_value;
  realtime       status_settle_time;
  realtime       core_assert_times  [$];
  realtime       core_release_times [$];

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_cycle   = 0;
    apb_state   = 0;
    reset_register_model();
  end

  function automatic void reset_register_model();
    ctrl_value    = 3'b011;
    age_value     = 8'h10;
    config_writes = 0;
    flush_open    = 0;
    aborted_known = 1;
    aborted_value = 0;
  endfunction

  function automatic void counters_now(output longint values [7]);
    values[0] = cnt_beats;
    values[1] = cnt_blocks;
    values[2] = cnt_probes;
    values[3] = cnt_probe_hits;
    values[4] = cnt_fills;
    values[5] = cnt_line_fills;
    values[6] = cnt_line_wb;
  endfunction

  // --------------------------------------------------------------------------
  // Resets as the register side sees them
  // --------------------------------------------------------------------------

  function automatic void core_reset_notice();
    core_assert_times.push_back($realtime);
    core_release_times.push_back(1.0e15);
    if (flush_open) begin
      flush_open    = 0;
      aborted_known = 0;
      flush_abort_count++;
    end
    status_settle_time = 1.0e15;
  endfunction

  always @(posedge rst_core_n) begin
    if (core_release_times.size() > 0)
      core_release_times[core_release_times.size() - 1] = $realtime;
    status_settle_time = $realtime + 12 * period_ns + 6 * apb_period_ns;
    // Once running again the core takes CTRL from the register side
    fork
      begin
        #(12 * period_ns + 4 * apb_period_ns);
        if (rst_core_n === 1'b1)
          config_event(ctrl_value[CTRL_COMPRESS_EN]);
      end
    join_none
  end

  always @(negedge rst_apb_n) begin
    apb_resets++;
    reset_register_model();
    config_event(1'b1);
    apb_release_edge   = -1;
    status_settle_time = $realtime + 6 * apb_period_ns;
  end

  // Core reset state over an access: 1 surely in reset, 0 surely running, 2 either
  function automatic int core_state_over(realtime start_time, realtime end_time);
    realtime margin;
    margin = 12 * period_ns + 5 * apb_period_ns;
    foreach (core_assert_times[index]) begin
      if (core_assert_times[index] + 4 * apb_period_ns <= start_time &&
          core_release_times[index] >= end_time)
        return 1;
    end
    foreach (core_assert_times[index]) begin
      if (core_assert_times[index] <= end_time && core_release_times[index] + margin >= start_time)
        return 2;
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // APB edge
  // --------------------------------------------------------------------------

  always @(posedge clk_apb) begin : apb_edge
    apb_result_t result;
    bit          in_reset;
    bit          running;
    apb_cycle++;
    in_reset = (rst_apb_n !== 1'b1);
    if (!in_reset && apb_release_edge < 0)
      apb_release_edge = apb_cycle;
    running = !in_reset && apb_release_edge >= 0 && apb_cycle > apb_release_edge + 4;

    if (in_reset && apb_psel && apb_penable && apb_pready === 1'b1)
      fail("an APB transfer completed while rst_apb_n is low");
    if (running && $isunknown(apb_pready))
      fail("apb_pready is unknown");

    case (apb_state)
      1: begin
        apb_penable      <= 1'b1;
        apb_state        = 2;
        apb_access_edges = 0;
      end
      2: begin
        apb_access_edges++;
        if (in_reset && !apb_start_in_reset) begin
          result.data    = '0;
          result.error   = 0;
          result.aborted = 1;
          apb_results[apb_current.id] = result;
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          apb_state   = 0;
        end else if (!in_reset && apb_pready === 1'b1) begin
          result.data    = apb_prdata;
          result.error   = (apb_pslverr === 1'b1);
          result.aborted = 0;
          if ($isunknown(apb_pslverr) || (!apb_current.write && $isunknown(apb_prdata)))
            fail($sformatf("APB access to %h ended with unknown pslverr or prdata", apb_current.addr));
          check_access(apb_current, result, running);
          apb_results[apb_current.id] = result;
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          apb_state   = 0;
        end else if (apb_access_edges > 64) begin
          fail($sformatf("APB access to %h not ended after 64 cycles", apb_current.addr));
          result.data    = '0;
          result.error   = 1;
          result.aborted = 1;
          apb_results[apb_current.id] = result;
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          apb_state   = 0;
        end
      end
      default: ;
    endcase

    if (apb_state == 0 && apb_queue.size() > 0) begin
      apb_current        = apb_queue.pop_front();
      apb_psel           <= 1'b1;
      apb_penable        <= 1'b0;
      apb_pwrite         <= apb_current.write;
      apb_paddr          <= apb_current.addr;
      apb_pwdata         <= apb_current.data;
      apb_state          = 1;
      apb_start_in_reset = in_reset || !running;
      apb_start_time     = $realtime;
      apb_start_edge     = apb_cycle;
      counters_now(apb_lo);
    end
    -> apb_tick;
  end

  // --------------------------------------------------------------------------
  // Checks of each ended access
  // --------------------------------------------------------------------------

  task automatic check_access(apb_request_t request, ref apb_result_t result, input bit running);
    longint  high [7];
    longint  value;
    int      index;
    int      core_state;
    string   name;
    string   message;
    bit      timed;

    counters_now(high);
    core_state = core_state_over(apb_start_time, $realtime);
    timed      = running && !apb_start_in_reset;

    // Registers end in the first access cycle, counters within the snapshot time
    if (timed && apb_access_edges > 1 && request.addr inside {REG_CTRL, REG_AGE, REG_STATUS})
      fail($sformatf("APB access to %h took %0d access cycles, expected 1", request.addr, apb_access_edges));
    if (timed && is_counter(request.addr) && !request.write && apb_access_edges > 9)
      fail($sformatf("counter read of %h took %0d access cycles", request.addr, apb_access_edges));

    if (!is_register(request.addr)) begin
      if (!result.error)
        fail($sformatf("access to unmapped address %h ended without pslverr", request.addr));
      if (!request.write && result.data != 0)
        fail($sformatf("read of unmapped address %h returned %h", request.addr, result.data));
      return;
    end

    if (request.write) begin
      case (request.addr)
        REG_CTRL: begin
          if (result.error)
            fail("CTRL write ended with pslverr");
          ctrl_value = request.data[2:0];
          config_writes++;
          config_event(request.data[CTRL_COMPRESS_EN]);
        end
        REG_AGE: begin
          if (result.error)
            fail("AGE write ended with pslverr");
          age_value = request.data[7:0];
          config_writes++;
        end
        REG_FLUSH: begin
          if (request.data[0] == 1'b0) begin
            if (result.error)
              fail("write of 0 to FLUSH ended with pslverr");
          end else if (result.error) begin
            if (!flush_open && core_state == 0 && $realtime > status_settle_time)
              fail("FLUSH write ended with pslverr while idle and the core is running");
          end else begin
            if (core_state == 1)
              fail("FLUSH write during a core reset ended without pslverr");
            if (flush_open) begin
              // Taken, so the previous command had ended
              complete_flush();
            end
            flush_open     = 1;
            flush_at       = model.snapshot(cycle);
            flush_end_edge = apb_cycle;
            aborted_known  = 0;
          end
        end
        default: ;
      endcase
      return;
    end

    case (request.addr)
      REG_CTRL: begin
        if (result.error || result.data != {29'd0, ctrl_value})
          fail($sformatf("CTRL read %h err %0d, expected %h", result.data, result.error, ctrl_value));
      end
      REG_AGE: begin
        if (result.error || result.data != {24'd0, age_value})
          fail($sformatf("AGE read %h err %0d, expected %h", result.data, result.error, age_value));
      end
      REG_STATUS: begin
        if (result.error || result.data[31:3] != 0)
          fail($sformatf("STATUS read %h err %0d", result.data, result.error));
        if (core_state == 1 && result.data[1] !== 1'b1)
          fail("STATUS.CORE_RESET reads 0 during a core reset");
        if (core_state == 0 && result.data[1] !== 1'b0)
          fail("STATUS.CORE_RESET reads 1 while the core runs");
        if (apb_start_edge == flush_end_edge && flush_open && core_state == 0 && result.data[0] !== 1'b1)
          fail("STATUS read right after the FLUSH write shows BUSY clear");
        if (result.data[0] == 1'b1 && !flush_open && $realtime > status_settle_time)
          fail("STATUS.BUSY reads 1 with no flush command in progress");
        if (!flush_open && aborted_known && $realtime > status_settle_time && result.data[2] !== aborted_value)
          fail($sformatf("STATUS.ABORTED reads %0d, expected %0d", result.data[2], aborted_value));
        if (flush_open && result.data[0] == 1'b0 && core_state == 0)
          complete_flush();
      end
      REG_FLUSH: ;
      default: begin
        index = (request.addr - REG_BEATS) / 4;
        value = result.data;
        if (core_state == 1 && !result.error)
          fail($sformatf("counter read of %h during a core reset ended without pslverr", request.addr));
        if (core_state == 0 && result.error)
          fail($sformatf("counter read of %h ended with pslverr while the core runs", request.addr));
        if (core_state == 0 && !result.error) begin
          case (index)
            3: message = check_window(value, apb_lo[3] - 2, high[3] + 4);
            5: message = (value + 2 < apb_lo[5]) ? $sformatf("below the %0d line fills", apb_lo[5]) : "";
            6: message = check_window(value, apb_lo[6] - 2, high[6] + 4);
            default: message = check_window(value, apb_lo[index] - 2, high[index]);
          endcase
          if (message != "")
            fail($sformatf("counter %h reads %0d: %s", request.addr, value, message));
        end
      end
    endcase
  endtask

  function automatic string check_window(longint value, longint low, longint high);
    if (low < 0)
      low = 0;
    if (value < (low % 64'h1_0000_0000) || value > (high % 64'h1_0000_0000))
      return $sformatf("outside %0d to %0d", low, high);
    return "";
  endfunction

  // A flush command ended: memory holds every beat accepted before it
  function automatic void complete_flush();
    string first;
    int    faults;
    flush_open    = 0;
    aborted_known = 1;
    aborted_value = 0;
    flush_done_count++;
    faults = model.check_flush(flush_at, first);
    if (faults > 0)
      fail($sformatf("flush command from cycle %0d ended with %0d faults, first: %s",
                     flush_at.cycle, faults, first));
  endfunction
