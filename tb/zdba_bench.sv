// Zastrugi-DBA testbench sequences and checks
`timescale 1ns/1ps

package zdba_bench;

  import zdba_pkg::*;
  import zdba_ref_model::*;

  // register map
  localparam logic [15:0] FAB_STATUS = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] LEAD = 16'h000C;
  localparam logic [15:0] HORIZON_GUARD = 16'h0010;
  localparam logic [15:0] CNT_REPORTS = 16'h0014;
  localparam logic [15:0] CNT_GRANTS = 16'h0018;
  localparam logic [15:0] CNT_NOFIT = 16'h001C;
  localparam logic [15:0] CNT_DROPPED = 16'h0020;
  localparam logic [15:0] CNT_NOREQ = 16'h0024;
  localparam int BURST_LIMIT_TQ = 65472;
  localparam logic [15:0] PROFILE_BASE = 16'h0100;
  localparam logic [15:0] MAP_BASE = 16'h4000;
  localparam logic [15:0] LLID_BASE = 16'h8000;

  // bench timing
  localparam real CORE_DRIVE_NS = 0.10;
  localparam real CORE_STEP_NS = 0.20;
  localparam real FAB_STEP_NS = 0.30;

  // a reset has acted on the outputs once this many edges saw it low (two synchronizer stages and the flop)
  localparam int RESET_ACTS = 4;

  // The synchronized fabric reset is released two or three edges after the pin, and a transfer
  // presented before that is ignored with OKAY. The first access after a fabric reset waits this long.
  localparam int FAB_RELEASE_EDGES = 3;

  // the timeline needs this many held cycles for clearing to catch up previous exact predictions
  localparam int SETTLE_CYCLES = 24;

  localparam int AHB_WAIT_LIMIT = 400;
  localparam int ERROR_LIMIT = 10;
  localparam int QUIET_QUANTA = 65536;

  typedef enum {TIME_HOLD, TIME_REAL, TIME_STEP} time_mode_e;
  typedef enum {READY_ON, READY_OFF, READY_RANDOM, READY_TOGGLE} ready_mode_e;

  typedef struct {
    report_t data;
    int gap;
  } queued_report_t;

  typedef struct packed {
    logic [31:0] data;
    logic error;
    logic aborted;
  } ahb_result_t;

  // outputs held at 0 in shift
  typedef struct packed {
    logic rpt_ready;
    logic gnt_valid;
    logic [127:0] gnt_data;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic [31:0] ahb_hrdata;
  } held_outputs_t;

  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    logic immediate;
  } ahb_request_t;

  class testbench;

    virtual zdba_tb_if pins;
    real core_period_ns;
    scheduler_model model;
    string test_name = "";
    int bench_errors = 0;
    bit quiet_output = 0;

    // core side
    longint cycle = 0;
    int reset_edges = 0;
    int release_edges = 0;
    bit core_judged = 0;
    bit rpt_taken = 0;
    longint accept_count = 0;
    longint grant_count = 0;
    longint last_accept_cycle = 0;
    longint last_grant_cycle = 0;
    longint gnt_visible_cycle = 0;
    bit gnt_shown = 0;
    bit gnt_stalled = 0;
    logic [127:0] gnt_held = '0;
    bit record_grants = 0;
    longint grant_cycles [$];
    grant_t grant_words [$];
    logic [31:0] quiet_floor = '0;
    bit quiet_floor_valid = 0;
    bit exact_mode = 0;
    longint time_changed_cycle = 0;
    bit collision_armed = 0;
    int collision_word = 0;
    logic [31:0] collision_data = '0;
    logic [10:0] collision_llid = '0;

    // core drivers
    time_mode_e time_mode = TIME_HOLD;
    real time_fraction = 0.0;
    int time_step = 64;
    longint time_remaining = 0;
    queued_report_t report_queue [$];
    bit reports_held = 0;
    bit garbage = 1;
    ready_mode_e ready_mode = READY_ON;
    int ready_percent = 100;

    // fabric side
    longint fab_cycle = 0;
    int fab_reset_edges = 0;
    int fab_release_edges = 0;
    bit fab_judged = 0;
    logic sampled_hready = 0;
    logic sampled_hreadyout = 0;
    logic sampled_hresp = 0;
    logic [31:0] sampled_hrdata = '0;
    bit error_first = 0;
    bit idle_data_phase = 0;
    longint ahb_accept_cycle = 0;
    longint ahb_done_cycle = 0;
    bit judging = 1;
    bit trace_ahb = 0;
    bit traffic_on = 0;
    bit random_inputs = 0;
    longint watchdog_ns = 500_000;

    // Shared flags are written through these setters. Verilator dropped a direct write to a member
    // when the same task wrote it again after waiting, although another process read it meanwhile.
    function void set_time_mode(input time_mode_e value);
      time_mode = value;
    endfunction

    function void set_ready_mode(input ready_mode_e value);
      ready_mode = value;
    endfunction

    function void set_ready_percent(input int value);
      ready_percent = value;
    endfunction

    function void set_record_grants(input bit value);
      record_grants = value;
    endfunction

    function void set_traffic_on(input bit value);
      traffic_on = value;
    endfunction

    function void set_random_inputs(input bit value);
      random_inputs = value;
    endfunction

    function void set_ahb_busy(input bit value);
      ahb_busy = value;
    endfunction

    function void set_judging(input bit value);
      judging = value;
    endfunction

    function void set_exact_mode(input bit value);
      exact_mode = value;
    endfunction

    function void set_time_step(input int value);
      time_step = value;
    endfunction

    function void set_time_remaining(input longint value);
      time_remaining = value;
    endfunction

    function void set_garbage(input bit value);
      garbage = value;
    endfunction

    function void set_time_fraction(input real value);
      time_fraction = value;
    endfunction

    function new(input virtual zdba_tb_if bench_pins, input real period_ns);
      pins = bench_pins;
      core_period_ns = period_ns;
      model = new();
    endfunction

    // ------------------------------------------------------------------
    // messages

    function void fail(input string text);
      bench_errors++;
      $display("[%0t] ERROR %s: %s", $time, test_name, text);
    endfunction

    function void note(input string text);
      if (!quiet_output) $display("[%0t] %s: %s", $time, test_name, text);
    endfunction

    function int total_errors();
      return bench_errors + model.errors;
    endfunction

    // ------------------------------------------------------------------
    // core monitor: samples outputs at the edge

    task core_monitor();
      forever begin
        @(posedge pins.core_clk);
        cycle = cycle + 1;
        rpt_taken = 0;
        if (pins.core_rst_n_seen !== 1'b1) begin
          reset_edges = reset_edges + 1;
          release_edges = 0;
          if (reset_edges == RESET_ACTS) begin
            model.core_reset();
            core_judged = 1;
            gnt_shown = 0;
            gnt_stalled = 0;
            collision_armed = 0;
          end
        end else begin
          if (reset_edges != 0) begin
            quiet_floor = pins.mpcp_time;
            quiet_floor_valid = 1;
          end
          reset_edges = 0;
          release_edges = release_edges + 1;
        end
        if (core_judged && judging) sample_core();
        if (total_errors() >= ERROR_LIMIT) begin
          $display("[%0t] %s: stopped after %0d errors", $time, test_name, total_errors());
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    function void sample_core();
      if ($isunknown(pins.rpt_ready) || $isunknown(pins.gnt_valid)) begin
        fail($sformatf("unknown control output: rpt_ready %b gnt_valid %b", pins.rpt_ready, pins.gnt_valid));
      end

      // reset has acted: no transfer on either port
      if (reset_edges >= RESET_ACTS) begin
        if (pins.rpt_ready !== 1'b0) fail("rpt_ready high while the core is in reset");
        if (pins.gnt_valid !== 1'b0) fail("gnt_valid high while the core is in reset");
        return;
      end

      // quiet period after a core reset
      if (quiet_floor_valid) begin
        if (time_diff(pins.mpcp_time, quiet_floor) >= QUIET_QUANTA) begin
          quiet_floor_valid = 0;
        end else if (pins.rpt_ready === 1'b1 && reset_edges == 0) begin
          fail($sformatf("rpt_ready high %0d TQ after the core reset ended", time_diff(pins.mpcp_time, quiet_floor)));
          quiet_floor_valid = 0;
        end
      end

      // report handshake
      if (pins.rpt_valid === 1'b1 && pins.rpt_ready === 1'b1) begin
        rpt_taken = 1;
        accept_count++;
        last_accept_cycle = cycle;
        if (exact_mode && cycle - time_changed_cycle < SETTLE_CYCLES) begin
          fail("bench: report accepted previous the time settled");
        end
        if (collision_armed && pins.rpt_data[10:0] == collision_llid) begin
          model.report_against_write(report_t'(pins.rpt_data), collision_word, collision_data, cycle, pins.mpcp_time);
          collision_armed = 0;
        end else begin
          model.report_accepted(report_t'(pins.rpt_data), cycle, pins.mpcp_time, exact_mode);
        end
      end

      // grant handshake and the held data
      if (gnt_stalled && pins.core_rst_n_seen === 1'b1 && (pins.gnt_valid !== 1'b1 || pins.gnt_data !== gnt_held)) begin
        fail($sformatf("grant changed while gnt_ready was low: valid %b data %h, held %h", pins.gnt_valid, pins.gnt_data, gnt_held));
      end
      if (pins.gnt_valid === 1'b1) begin
        if ($isunknown(pins.gnt_data)) fail($sformatf("unknown bits in gnt_data %h", pins.gnt_data));
        if (!gnt_shown) begin
          gnt_shown = 1;
          gnt_visible_cycle = cycle;
        end
        if (pins.gnt_ready === 1'b1) begin
          model.grant_seen(grant_t'(pins.gnt_data), cycle, gnt_visible_cycle, pins.mpcp_time);
          grant_count++;
          last_grant_cycle = cycle;
          if (record_grants) begin
            grant_cycles.push_back(cycle);
            grant_words.push_back(grant_t'(pins.gnt_data));
          end
          gnt_shown = 0;
        end
      end
      gnt_stalled = (pins.gnt_valid === 1'b1 && pins.gnt_ready !== 1'b1);
      gnt_held = pins.gnt_data;

      // a no-fit search has surely ended once the queue is empty for long enough
      if (model.markers.size() != 0 && model.pending.size() == 0 && pins.rpt_valid !== 1'b1) begin
        if (cycle - (last_grant_cycle > last_accept_cycle ? last_grant_cycle : last_accept_cycle) > 200 * model.markers.size() + 100) begin
          model.retire_all_markers();
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // core drivers: time, reports and pins.gnt_ready, a little after the edge

    task core_driver();
      forever begin
        @(posedge pins.core_clk);
        #(CORE_DRIVE_NS);
        if (random_inputs) begin
          pins.rpt_valid = 1'($urandom);
          pins.rpt_data = {$urandom, $urandom, $urandom, $urandom};
          pins.gnt_ready = 1'($urandom);
          pins.mpcp_time = $urandom;
        end else begin
          drive_time();
          drive_reports();
          drive_grant_ready();
        end
      end
    endtask

    function void drive_time();
      logic [31:0] previous;
      longint step;
      previous = pins.mpcp_time;
      case (time_mode)
        TIME_REAL: begin
          time_fraction += core_period_ns;
          while (time_fraction >= 16.0) begin
            time_fraction -= 16.0;
            pins.mpcp_time = pins.mpcp_time + 32'd1;
          end
        end
        TIME_STEP: begin
          step = time_step;
          if (time_remaining >= 0 && time_remaining < step) step = time_remaining;
          pins.mpcp_time = pins.mpcp_time + 32'(step);
          if (time_remaining > 0) time_remaining -= step;
        end
        default: ;
      endcase
      if (pins.mpcp_time != previous) begin
        time_changed_cycle = cycle;
        if (exact_mode && model.pending.size() != 0) fail("bench: time moved while exact work was pending");
      end
    endfunction

    function void drive_reports();
      if (rpt_taken) pins.rpt_valid = 0;
      if (pins.rpt_valid === 1'b1) return;
      pins.rpt_valid = 0;
      if (report_queue.size() != 0 && !reports_held) begin
        if (report_queue[0].gap > 0) begin
          report_queue[0].gap = report_queue[0].gap - 1;
        end else if (!model.llid_blocked(report_queue[0].data.llid)) begin
          pins.rpt_data = report_queue[0].data;
          pins.rpt_valid = 1;
          void'(report_queue.pop_front());
        end
      end
      if (pins.rpt_valid !== 1'b1 && garbage) pins.rpt_data = {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void drive_grant_ready();
      case (ready_mode)
        READY_ON: pins.gnt_ready = 1;
        READY_OFF: pins.gnt_ready = 0;
        READY_RANDOM: pins.gnt_ready = ($urandom_range(99) < ready_percent);
        READY_TOGGLE: pins.gnt_ready = !pins.gnt_ready;
        default: pins.gnt_ready = 1;
      endcase
    endfunction

    // ------------------------------------------------------------------
    // fabric monitor: AHB response rules

    task fab_monitor();
      forever begin
        @(posedge pins.fab_clk);
        fab_cycle = fab_cycle + 1;
        sampled_hready = bus_ready();
        sampled_hreadyout = pins.ahb_hreadyout;
        sampled_hresp = pins.ahb_hresp;
        sampled_hrdata = pins.ahb_hrdata;
        if (trace_ahb) begin
          $display("[%0t] ahb: sel %b addr %04h trans %b write %b size %0d wdata %08h | readyout %b resp %b rdata %08h",
                   $time, pins.ahb_hsel, pins.ahb_haddr, pins.ahb_htrans, pins.ahb_hwrite, pins.ahb_hsize, pins.ahb_hwdata,
                   pins.ahb_hreadyout, pins.ahb_hresp, pins.ahb_hrdata);
        end
        if (pins.fab_rst_n_seen !== 1'b1) begin
          fab_reset_edges = fab_reset_edges + 1;
          fab_release_edges = 0;
          if (fab_reset_edges == RESET_ACTS) fab_judged = 1;
          error_first = 0;
          idle_data_phase = 0;
        end else begin
          fab_reset_edges = 0;
          fab_release_edges = fab_release_edges + 1;
          if (fab_judged && judging && fab_release_edges > 3) check_ahb();
        end
      end
    endtask

    function logic bus_ready();
      return pins.foreign_wait ? 1'b0 : pins.ahb_hreadyout;
    endfunction

    function void check_ahb();
      if ($isunknown(pins.ahb_hreadyout) || $isunknown(pins.ahb_hresp)) begin
        fail($sformatf("unknown AHB response: hreadyout %b hresp %b", pins.ahb_hreadyout, pins.ahb_hresp));
      end
      if (error_first) begin
        if (!(pins.ahb_hresp === 1'b1 && pins.ahb_hreadyout === 1'b1)) fail("ERROR response without its second cycle");
      end else if (pins.ahb_hresp === 1'b1 && pins.ahb_hreadyout === 1'b1) begin
        fail("ERROR response without its first cycle");
      end
      if (idle_data_phase && (pins.ahb_hreadyout !== 1'b1 || pins.ahb_hresp !== 1'b0)) begin
        fail("no transfer, but the slave waited or answered ERROR");
      end
      error_first = (pins.ahb_hresp === 1'b1 && pins.ahb_hreadyout === 1'b0);
      if (bus_ready() === 1'b1) idle_data_phase = !(pins.ahb_hsel === 1'b1 && pins.ahb_htrans[1] === 1'b1);
    endfunction

    // ------------------------------------------------------------------
    // steps

    task core_step(input int count = 1);
      repeat (count) @(posedge pins.core_clk);
      #(CORE_STEP_NS);
    endtask

    task fab_step(input int count = 1);
      repeat (count) @(posedge pins.fab_clk);
      #(FAB_STEP_NS);
    endtask

    // ------------------------------------------------------------------
    // AHB master

    task ahb_idle();
      pins.ahb_hsel = 0;
      pins.ahb_htrans = 2'b00;
      pins.ahb_hwrite = 1'($urandom);
    endtask

    // every transfer runs in one server process, so the bench builds one copy of the bus protocol
    ahb_request_t ahb_request;
    ahb_result_t ahb_response;
    bit ahb_busy = 0;
    bit ahb_go = 0;

    task ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, input logic [1:0] trans, input bit immediate,
                                output ahb_result_t result);
      while (ahb_busy) @(posedge pins.fab_clk);
      set_ahb_busy(1);
      ahb_request = '{write, address, wdata, size, trans, immediate};
      ahb_go = 1;
      wait (ahb_go == 0);
      result = ahb_response;
      set_ahb_busy(0);
    endtask

    task ahb_server();
      forever begin
        wait (ahb_go == 1);
        ahb_serve(ahb_request.write, ahb_request.address, ahb_request.data, ahb_request.size, ahb_request.trans,
                  ahb_request.immediate, ahb_response);
        ahb_go = 0;
      end
    endtask

    task ahb_serve(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                             input logic [2:0] size, input logic [1:0] trans, input bit immediate,
                             output ahb_result_t result);
      int waits;
      result = '0;
      if (!immediate) fab_step();
      pins.ahb_hsel = 1;
      pins.ahb_haddr = address;
      pins.ahb_htrans = trans;
      pins.ahb_hwrite = write;
      pins.ahb_hsize = size;

      // address phase
      waits = 0;
      do begin
        fab_step();
        if (pins.fab_rst_n !== 1'b1) begin
          ahb_idle();
          result.aborted = 1;
          return;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB address phase at %04h never accepted", address));
          ahb_idle();
          result.error = 1;
          return;
        end
      end while (sampled_hready !== 1'b1);
      ahb_accept_cycle = cycle;
      ahb_idle();
      pins.ahb_hwdata = wdata;

      // data phase
      waits = 0;
      do begin
        fab_step();
        if (pins.fab_rst_n !== 1'b1) begin
          result.aborted = 1;
          return;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB transfer at %04h never completed", address));
          result.error = 1;
          return;
        end
      end while (sampled_hreadyout !== 1'b1);
      result.data = sampled_hrdata;
      result.error = sampled_hresp;
      ahb_done_cycle = cycle;
      if (!sampled_hresp && !write && $isunknown(sampled_hrdata)) begin
        fail($sformatf("unknown read data %h from %04h", sampled_hrdata, address));
      end
      pins.ahb_hwdata = $urandom;
    endtask

    // keep the model's copy of the configuration
    function void mirror_write(input logic [15:0] address, input logic [31:0] data);
      int index;
      if (address == CTRL) begin
        model.sched_enable = data[0];
        if (data[8]) model.clipped = 0;
      end else if (address == LEAD) begin
        model.lead = data[15:0];
      end else if (address == HORIZON_GUARD) begin
        model.guard = data[15:0];
      end else if (address >= PROFILE_BASE && address < PROFILE_BASE + 16'h0100) begin
        index = (address - PROFILE_BASE) >> 3;
        if (address[2] == 1'b0) begin
          model.profile[index].assured_rate = data[15:0];
          model.profile[index].peak_rate = data[31:16];
        end else begin
          model.profile[index].max_grant = data[19:0];
          model.profile[index].guard = data[27:20];
        end
      end else if (address >= LLID_BASE) begin
        index = (address - LLID_BASE) >> 4;
        model.entry[index] = model.entry_with_word(model.entry[index], address[3:2], data);
      end
    endfunction

    task reg_write(input logic [15:0] address, input logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(1, address, data, 3'd2, 2'b10, 0, result);
      if (result.error || result.aborted) begin
        fail($sformatf("write of %08h to %04h answered ERROR", data, address));
        return;
      end
      mirror_write(address, data);
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(0, address, 32'd0, 3'd2, 2'b10, 0, result);
      data = result.data;
      if (result.error || result.aborted) fail($sformatf("read of %04h answered ERROR", address));
    endtask

    task reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s at %04h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
      end
    endtask

    task expect_error(input logic write, input logic [15:0] address, input logic [2:0] size, input string what);
      ahb_result_t result;
      ahb_transfer(write, address, 32'hFFFF_FFFF, size, 2'b10, 0, result);
      if (!result.error) fail($sformatf("%s (%s at %04h, size %0d) answered OKAY", what, write ? "write" : "read", address, size));
    endtask

    // ------------------------------------------------------------------
    // configuration helpers

    function logic [15:0] profile_address(input int index, input int word);
      return PROFILE_BASE + 16'(index * 8 + word * 4);
    endfunction

    function logic [15:0] llid_address(input int llid, input int word);
      return LLID_BASE + 16'(llid * 16 + word * 4);
    endfunction

    function logic [15:0] map_address(input int channel, input int word, input int half);
      return MAP_BASE + 16'(channel * 16'h2000 + word * 8 + half * 4);
    endfunction

    task write_profile(input int index, input int assured_rate, input int peak_rate, input int max_grant,
                                 input int guard);
      reg_write(profile_address(index, 0), {16'(peak_rate), 16'(assured_rate)});
      reg_write(profile_address(index, 1), {4'd0, 8'(guard), 20'(max_grant)});
    endtask

    function logic [31:0] llid_word0(input int mode, input int profile, input int rtt, input bit enable = 1);
      return {16'(rtt), 7'd0, 5'(profile), 3'(mode), enable};
    endfunction

    task setup_llid(input int llid, input int mode, input int profile, input int rtt,
                              input int laser_on = 0, input int laser_off = 0, input int sync = 0);
      reg_write(llid_address(llid, 0), llid_word0(mode, profile, rtt));
      if ({model.entry[llid].sync_time, model.entry[llid].laser_off, model.entry[llid].laser_on} !=
          {12'(sync), 8'(laser_off), 8'(laser_on)}) begin
        reg_write(llid_address(llid, 1), {4'd0, 12'(sync), 8'(laser_off), 8'(laser_on)});
      end
    endtask

    task set_credits(input int llid, input int peak, input int assured, input int last);
      llid_entry_t value;
      logic [127:0] bits;
      value = model.entry[llid];
      value.peak_credit = 20'(peak);
      value.assured_credit = 20'(assured);
      value.last_time = 24'(last);
      bits = value;
      reg_write(llid_address(llid, 2), bits[95:64]);
      reg_write(llid_address(llid, 3), bits[127:96]);
    endtask

    task check_llid(input int llid, input int words = 4);
      for (int k = 0; k < words; k++) begin
        reg_expect(llid_address(llid, k), model.entry_word(llid, k), 32'hFFFF_FFFF, $sformatf("llid %0d word %0d", llid, k));
      end
    endtask

    task check_counters(input string where);
      logic [31:0] value [5];
      reg_read(CNT_REPORTS, value[0]);
      reg_read(CNT_GRANTS, value[1]);
      reg_read(CNT_NOFIT, value[2]);
      reg_read(CNT_DROPPED, value[3]);
      reg_read(CNT_NOREQ, value[4]);
      if (value[0] != model.reports || value[1] != model.grants || value[2] != model.nofits ||
          value[3] != model.dropped || value[4] != model.noreqs) begin
        fail($sformatf("%s: counters reports %0d grants %0d nofit %0d dropped %0d noreq %0d, expected %0d %0d %0d %0d %0d",
                       where, value[0], value[1], value[2], value[3], value[4],
                       model.reports, model.grants, model.nofits, model.dropped, model.noreqs));
      end else begin
        note($sformatf("%s: counters reports %0d grants %0d nofit %0d dropped %0d noreq %0d", where,
                       value[0], value[1], value[2], value[3], value[4]));
      end
      if (model.reports != model.grants + model.nofits + model.dropped + model.noreqs) begin
        fail("bench: reports and outcomes disagree in the model");
      end
    endtask

    task check_status(input string where);
      reg_expect(STATUS, {29'd0, model.clipped, 1'b0, 1'b1}, 32'h7, $sformatf("%s: STATUS", where));
    endtask

    // ------------------------------------------------------------------
    // reports

    function report_t make_report(input int llid, input int unsigned bytes, input logic [31:0] timestamp);
      report_t report;
      int unsigned left;
      int unsigned part;
      report = '0;
      report.llid = 11'(llid);
      report.reserved = 5'($urandom);
      report.timestamp = timestamp;
      left = bytes;
      part = (left == 0) ? 0 : $urandom_range(left);
      if (part > 20'hFFFFF) part = 20'hFFFFF;
      report.queue0 = 20'(part);
      left -= part;
      part = (left == 0) ? 0 : $urandom_range(left);
      if (part > 20'hFFFFF) part = 20'hFFFFF;
      report.queue1 = 20'(part);
      left -= part;
      part = (left == 0) ? 0 : $urandom_range(left);
      if (part > 20'hFFFFF) part = 20'hFFFFF;
      report.queue2 = 20'(part);
      left -= part;
      report.queue3 = 20'(left > 20'hFFFFF ? 20'hFFFFF : left);
      return report;
    endfunction

    function void send(input report_t report, input int gap = 0);
      queued_report_t item;
      item.data = report;
      item.gap = gap;
      report_queue.push_back(item);
    endfunction

    function void send_bytes(input int llid, input int unsigned bytes, input logic [31:0] timestamp,
                                       input int gap = 0);
      send(make_report(llid, bytes, timestamp), gap);
    endfunction

    // wait until every report has its outcome and the output is empty
    task wait_idle(input string where, input int limit = 200000);
      int waited;
      waited = 0;
      while (report_queue.size() != 0 || pins.rpt_valid === 1'b1 || model.pending.size() != 0) begin
        core_step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: still busy after %0d cycles (%0d queued, %0d grants pending, rpt_ready %b gnt_valid %b)",
                         where, limit, report_queue.size(), model.pending.size(), pins.rpt_ready, pins.gnt_valid));
          report_queue.delete();
          break;
        end
      end
      core_step(40 + 200 * model.markers.size());
      if (pins.gnt_valid === 1'b1) fail($sformatf("%s: a grant is left over: %s", where, grant_text(grant_t'(pins.gnt_data))));
      model.drain(where);
    endtask

    // ------------------------------------------------------------------
    // time

    task hold_time();
      set_time_mode(TIME_HOLD);
      core_step();
    endtask

    task advance_time(input longint quanta, input int step = 64);
      set_time_step(step);
      set_time_remaining(quanta);
      set_time_mode(TIME_STEP);
      while (time_remaining > 0) core_step();
      set_time_mode(TIME_HOLD);
      core_step();
    endtask

    task settle();
      set_time_mode(TIME_HOLD);
      core_step(SETTLE_CYCLES + 8);
    endtask

    // bring the time to a word boundary plus an offset, then settle
    task align_time(input int offset);
      longint quanta;
      quanta = (64 - int'(pins.mpcp_time[5:0]) + offset) % 64;
      if (quanta == 0) quanta = 64;
      advance_time(quanta);
      settle();
    endtask

    // Lower the lead with scheduling disabled and let the whole map turn over before reports resume,
    // as software must. A raised lead takes effect at once.
    task pause_scheduling();
      reg_write(CTRL, 32'h0);
    endtask

    task resume_scheduling();
      advance_time(QUIET_QUANTA);
      reg_write(CTRL, 32'h1);
      settle();
    endtask

    task set_lead(input int value);
      if (value >= int'(model.lead)) begin
        reg_write(LEAD, 32'(value));
        return;
      end
      pause_scheduling();
      reg_write(LEAD, 32'(value));
      resume_scheduling();
    endtask

    // ------------------------------------------------------------------
    // resets and start-up

    task pulse_core_reset(input int cycles = 8);
      pins.core_rst_n = 0;
      core_step(cycles);
      pins.core_rst_n = 1;
    endtask

    task pulse_fab_reset(input int cycles = 8);
      pins.fab_rst_n = 0;
      fab_step(cycles);
      pins.fab_rst_n = 1;
    endtask

    // wait for the core to clear its memories, checking ERROR until then
    task wait_core_ready(input longint released);
      ahb_result_t result;
      logic [31:0] status;
      int tries;
      tries = 0;
      forever begin
        ahb_transfer(0, LEAD, 32'd0, 3'd2, 2'b10, 0, result);
        if (!result.error) begin
          if (cycle - released < 256) fail($sformatf("core access OKAY %0d cycles after the core reset", cycle - released));
          if (result.data[15:0] !== 16'd2048) fail($sformatf("LEAD reads %08h after the core reset", result.data));
          break;
        end
        tries++;
        if (tries > 200) begin
          fail("core never became ready after reset");
          break;
        end
      end
      if (cycle - released > 1500) fail($sformatf("core ready only %0d cycles after the reset", cycle - released));
      ahb_transfer(0, FAB_STATUS, 32'd0, 3'd2, 2'b10, 0, result);
      status = result.data;
      if (result.error || status[31:16] !== 16'h2DBA || status[0] !== 1'b1 || status[1] !== 1'b1) begin
        fail($sformatf("FAB_STATUS reads %08h after core ready, error %b", status, result.error));
      end
      reg_expect(STATUS, 32'h3, 32'h7, "STATUS during the quiet period");
    endtask

    // run the time through the quiet period until pins.rpt_ready rises
    task end_quiet();
      int waited;
      set_time_step(64);
      set_time_remaining(-1);
      set_time_mode(TIME_STEP);
      waited = 0;
      while (pins.rpt_ready !== 1'b1 && waited < QUIET_QUANTA / 64 + 600) begin
        core_step();
        waited++;
      end
      set_time_mode(TIME_HOLD);
      if (pins.rpt_ready !== 1'b1) fail("rpt_ready never rose after the quiet period");
      core_step();
    endtask

    // reset both domains and wait for the core to become ready, with the time held in the quiet period
    task boot(input logic [31:0] start_time);
      longint released;
      set_time_mode(TIME_HOLD);
      pins.core_rst_n = 0;
      pins.fab_rst_n = 0;
      ahb_idle();
      pins.mpcp_time = start_time;
      core_step(16);
      fab_step(8);
      pins.core_rst_n = 1;
      pins.fab_rst_n = 1;
      released = cycle;
      fab_step(4);
      wait_core_ready(released);
    endtask

    // reset both domains and bring the core to the end of its quiet period
    task bring_up(input logic [31:0] start_time);
      boot(start_time);
      end_quiet();
      reg_expect(STATUS, 32'h1, 32'h7, "STATUS after the quiet period");
      reg_expect(FAB_STATUS, 32'h2DBA_0001, 32'hFFFF_0003, "FAB_STATUS after the quiet period");
      settle();
    endtask

    // ------------------------------------------------------------------
    // runs

    // ------------------------------------------------------------------
    // shared set-ups

    // an LLID whose single-codeword grant of 100 bytes takes exactly the given length
    function int sync_for_length(input int mode, input int length, input int guard = 0);
      int data;
      data = (mode == 0) ? 13 : (mode == 5) ? 22 : 44;
      return length - data - guard;
    endfunction

    task setup_length(input int llid, input int mode, input int profile, input int length, input int rtt = 0);
      setup_llid(llid, mode, profile, rtt, 0, 0, sync_for_length(mode, length));
    endtask

    function logic [31:0] random_time();
      return {8'd0, 24'($urandom)};
    endfunction

    // ------------------------------------------------------------------
    // workload: every LLID reporting at full load

    task run_workload();
      int modes [8];
      int first;
      int last;
      int window_end;
      real mean;
      longint start_cycle;
      int booked [2];
      int longest;

      // every channel mode, one LLID in eight bonded
      modes = '{0, 0, 1, 2, 3, 3, 4, 5};
      set_garbage(0);
      watchdog_ns = 400_000;
      bring_up(32'h0010_0000);

      // profiles, then word 0 of every LLID
      note("configuring 32 profiles and 2048 LLIDs");
      for (int p = 0; p < 32; p++) write_profile(p, 128, 256 + p, 1500, 1 + p % 3);
      for (int l = 0; l < 2048; l++) begin
        reg_write(llid_address(l, 0), llid_word0(modes[l % 8], l % 32, (l * 7) % 1500));
      end
      reg_expect(llid_address(2047, 0), llid_word0(modes[7], 31, (2047 * 7) % 1500), 32'hFFFF_FFFF, "last LLID");

      // one report from every LLID, faster than grants can issue
      note("full load");
      set_exact_mode(0);
      set_time_fraction(0.0);
      set_time_mode(TIME_REAL);
      set_record_grants(1);
      grant_cycles.delete();
      grant_words.delete();
      start_cycle = cycle;
      for (int l = 0; l < 2048; l++) send_bytes(l, $urandom_range(200, 1), 32'h0000_4000 + l);
      while (report_queue.size() != 0 || pins.rpt_valid === 1'b1) begin
        core_step();
        if (cycle - start_cycle > 100000) begin
          fail("reports not taken");
          break;
        end
      end
      window_end = grant_cycles.size() - 1;
      wait_idle("workload");
      set_record_grants(0);

      // mean interval over the window in which reports were waiting
      first = 32;
      last = window_end;
      if (last - first < 100) begin
        fail($sformatf("full-load window too short: %0d grants", last - first));
      end else begin
        mean = real'(grant_cycles[last] - grant_cycles[first]) / real'(last - first);
        $display("FIGURE load_start_ns %0.1f", real'(grant_cycles[first] - cycle) * core_period_ns + $realtime);
        $display("FIGURE load_end_ns %0.1f", real'(grant_cycles[last] - cycle) * core_period_ns + $realtime);
        $display("FIGURE grant_interval_cycles %0.3f", mean);
        note($sformatf("%0d grants in the window, mean interval %0.3f cycles", last - first + 1, mean));
        if (mean > 4.0) fail($sformatf("mean grant interval %0.3f cycles is over 4.0", mean));
      end
      if (model.grants != 2048) fail($sformatf("%0d grants for 2048 reports", model.grants));

      // The interval holds for a burst from an empty map that the map can hold. Past that, searches end
      // without a fit and sweep to the horizon.
      booked = '{0, 0};
      longest = 0;
      foreach (grant_words[g]) begin
        for (int c = 0; c < 2; c++) begin
          if (grant_words[g].channels[c]) booked[c] += int'(grant_words[g].length);
        end
        if (int'(grant_words[g].length) > longest) longest = int'(grant_words[g].length);
      end
      note($sformatf("burst booked %0d TQ on channel 0 and %0d TQ on channel 1, longest grant %0d TQ",
                     booked[0], booked[1], longest));
      for (int c = 0; c < 2; c++) begin
        if (booked[c] >= BURST_LIMIT_TQ) begin
          fail($sformatf("the burst books %0d TQ on channel %0d, not below %0d", booked[c], c, BURST_LIMIT_TQ));
        end
      end
      check_counters("workload");
      for (int l = 5; l < 2048; l += 97) check_llid(l);
    endtask

    // ------------------------------------------------------------------
    // latency: single reports into an idle scheduler

    task run_latency();
      int worst;
      int llid;
      worst = 0;
      bring_up(32'h0020_0000);
      set_exact_mode(1);
      // Rates below one byte per TQ accrue only from their low bytes, so the first report of each LLID,
      // made with no credit, is granted from that accrual alone.
      write_profile(0, 96, 200, 4000, 4);
      write_profile(1, 0, 0, 20'hFFFFF, 0);
      for (int m = 0; m < 6; m++) begin
        setup_llid(1 + m, m, 0, 100 * m);
        setup_llid(9 + m, m, 1, 4000 + m, 3, 5, 17 * m);
        set_credits(9 + m, 20'hFFFFF, 20'h80000, 0);
      end
      for (int i = 0; i < 48; i++) begin
        advance_time(2048 + $urandom_range(63));
        settle();
        llid = (i % 2 == 0 ? 1 : 9) + (i / 2) % 6;
        send_bytes(llid, $urandom_range(3000, 1), 32'h0000_1000 * (i + 1));
        wait_idle("latency", 1000);
        if (model.latency_last > worst) worst = int'(model.latency_last);
        if (model.latency_last > 13) fail($sformatf("latency %0d cycles for llid %0d", model.latency_last, llid));
      end

      // either-channel request with channel 0 taken at the base
      advance_time(4096);
      settle();
      send_bytes(1, 100, 32'h0010_0000);
      wait_idle("latency", 1000);
      send_bytes(5, 100, 32'h0010_0000);
      wait_idle("latency", 1000);
      if (model.latency_last > worst) worst = int'(model.latency_last);
      if (model.latency_last > 13) fail($sformatf("either-channel latency %0d cycles", model.latency_last));
      $display("FIGURE grant_latency_cycles %0d", worst);
      check_counters("latency");
    endtask

    // ------------------------------------------------------------------
    // sweep: the only fit is at the horizon

    task run_sweep();
      int idle;
      int sweep;
      int windows;
      int fill;
      int rest;
      bring_up(32'h0030_0000);
      set_lead(0);
      reg_write(HORIZON_GUARD, 8);
      align_time(0);
      set_exact_mode(1);
      write_profile(0, 0, 0, 20'hFFFFF, 0);

      // probe 13 TQ on channel 0, bonded fill, 200 TQ request on channel 1
      setup_length(1, 0, 0, 13, 5);
      setup_length(2, 5, 0, 448, 77);
      rest = 65472 - 8 - 200 - 13 - 145 * 448;
      setup_length(3, 5, 0, rest, 1);
      setup_length(4, 3, 0, 200, 900);
      for (int l = 1; l <= 4; l++) set_credits(l, 20'hFFFFF, 0, 0);

      // idle latency, measured here too
      send_bytes(1, 100, 0);
      wait_idle("sweep");
      idle = int'(model.latency_last);
      note($sformatf("idle latency %0d cycles", idle));

      // fill both channels up to 200 TQ previous the horizon
      fill = 145;
      for (int i = 0; i < fill; i++) send_bytes(2, 100, 0);
      send_bytes(3, 100, 0);
      wait_idle("sweep fill");
      note($sformatf("map filled with %0d grants", model.grants));

      // the sweep
      send_bytes(4, 100, 0);
      wait_idle("sweep");
      sweep = int'(model.latency_last);
      windows = sweep - idle + 1;
      note($sformatf("sweep latency %0d cycles", sweep));
      $display("FIGURE sweep_cycles %0d", windows);
      if (windows < 128) fail($sformatf("the sweep took only %0d windows", windows));

      // the same request again has no fit anywhere
      send_bytes(4, 100, 0);
      wait_idle("sweep without fit");

      // The ring words past the horizon hold the cleared word and the hole under the probe, 85 TQ free
      // on channel 1 in all. An 80 TQ request sweeps the whole map and must still find no fit.
      setup_length(5, 3, 0, 80, 40);
      set_credits(5, 20'hFFFFF, 0, 0);
      send_bytes(5, 100, 0);
      wait_idle("sweep past the horizon");
      check_counters("sweep");
      check_llid(4);
      check_status("sweep");
      for (int w = 0; w < 1024; w += 101) begin
        for (int c = 0; c < 2; c++) begin
          reg_expect(map_address(c, w, 0), model.map_read(c, w, 0, pins.mpcp_time), 32'hFFFF_FFFF, "MAP word");
        end
      end
    endtask

    // ------------------------------------------------------------------
    // channels: capability mix, either and bonded

    task fill_channel(input int llid, input int count);
      for (int i = 0; i < count; i++) send_bytes(llid, 100, 0);
      wait_idle("channel fill", 400000);
    endtask

    task run_channels();
      int idle;
      int llid;
      bring_up(32'h0040_0000);
      set_exact_mode(1);
      for (int p = 0; p < 4; p++) write_profile(p, 64 * p, 20'hFFFF, 3000, p * 5);
      write_profile(4, 0, 0, 20'hFFFFF, 0);

      // random mix of every mode
      note("random mix of every channel mode");
      for (int l = 16; l < 64; l++) begin
        setup_llid(l, l % 6, l % 4, $urandom_range(2000), $urandom_range(10), $urandom_range(10), $urandom_range(40));
        set_credits(l, 20'hFFFFF, $urandom_range(20'hFFFFF), 0);
      end
      for (int i = 0; i < 400; i++) send_bytes($urandom_range(63, 16), $urandom_range(3000, 1), random_time(), $urandom_range(3));
      wait_idle("mix");

      // bonded and single grants in a fresh map, so the OR of the maps decides
      advance_time(65536 + 4096);
      settle();
      note("bonded against the OR of both maps");
      for (int i = 0; i < 40; i++) begin
        setup_length(100 + i, (i % 3 == 2) ? 5 : (i % 3 == 0 ? 0 : 3), 4, (i % 3 == 2) ? $urandom_range(120, 22) : $urandom_range(90, 44));
        set_credits(100 + i, 20'hFFFFF, 0, 0);
      end
      for (int i = 0; i < 160; i++) send_bytes(100 + $urandom_range(39), 100, 0);
      wait_idle("bonded");

      // either with channel 0 full, then with channel 1 full
      for (int side = 0; side < 2; side++) begin
        advance_time(65536 + 4096);
        settle();
        setup_length(200, 4, 4, 60);
        setup_length(201, side == 0 ? 1 : 3, 4, 448);
        set_credits(200, 20'hFFFFF, 0, 0);
        set_credits(201, 20'hFFFFF, 0, 0);
        send_bytes(200, 100, 0);
        wait_idle("either idle");
        idle = int'(model.latency_last);
        note($sformatf("channel %0d full: filling", side));
        fill_channel(201, 145);
        for (int i = 0; i < 12; i++) begin
          send_bytes(200, 100, 0);
          wait_idle("either");
          if (model.latency_last > idle) begin
            fail($sformatf("either request with channel %0d full took %0d cycles, idle %0d", side, model.latency_last, idle));
          end
        end
      end

      // holes on each channel, then later classes behind them
      for (int channel = 0; channel < 2; channel++) begin
        for (int words = 0; words < 7; words++) fragment(channel, words);
      end

      // ask for internal fits at every start bit in every lane
      for (int channel = 0; channel < 2; channel++) begin
        setup_internal_fits(channel);
        for (int spare = 0; spare < 2; spare++) begin
          for (int shift = 0; shift < 8; shift++) internal_fits(channel, spare, shift);
        end
      end
      check_counters("channels");
    endtask

    // one grant of an exact length, placed by the model
    task place(input int llid, input int mode, input int length);
      setup_length(llid, mode, 4, length);
      send_bytes(llid, 100, 0);
      wait_idle("placed grant");
    endtask

    // Leave holes of 64 * words + 50 TQ on one channel, each across a word boundary with 1, 2, 9 or 10 TQ above it,
    // spaced words + 2 apart. Every lane count up to 8 then has a hole across a window boundary, with the
    // run carried into the next window ending in each lane in turn. A request 1 TQ longer must pass them all.
    task fragment(input int channel, input int words);
      int above [4];
      int fill_mode;
      int hole_mode;
      int size;
      int below;
      int unsigned nofits;
      logic [31:0] base;
      logic [31:0] cursor;
      logic [31:0] hole;
      above = '{1, 2, 9, 10};
      size = 64 * words + 50;
      fill_mode = (channel == 0) ? 3 : 0;
      hole_mode = (channel == 0) ? 0 : 3;
      advance_time(65536 + 4096);
      align_time(0);
      base = pins.mpcp_time + 32'(model.lead);
      note($sformatf("%0d TQ holes on channel %0d from %08h", size, channel, base));
      for (int l = 220; l < 223; l++) set_credits(l, 20'hFFFFF, 0, 0);

      // hole at the base, then one across every (words + 2)th boundary
      place(220, fill_mode, 44);
      cursor = base + 32'd44;
      for (int j = 1; j <= 8; j++) begin
        below = size - above[(j + channel) % 4];
        hole = {base[31:6] + 26'((words + 2) * j), 6'd0} - 32'(below);
        place(222, 5, int'(hole - cursor));
        place(220, fill_mode, size);
        cursor = hole + 32'(size);
      end
      place(222, 5, 64);

      // probe, then class 2 and class 3 requests behind the short holes
      nofits = model.nofits;
      place(221, hole_mode, size + 1);
      if (words == 0) begin
        place(221, hole_mode, 150);
        place(221, hole_mode, 300);
      end
      if (model.nofits != nofits) fail("bench: a request behind the holes found no fit");
    endtask

    // LLIDs of the internal fits on one channel: a length L at offset L, the fill below start bit b at 64 + b
    function int fit_llid(input int channel, input int offset);
      return 300 + 200 * channel + offset;
    endfunction

    // one codeword at 10G on channel 0, at 50G on channel 1
    function int shortest_grant(input int channel);
      return (channel == 0) ? 13 : 44;
    endfunction

    task setup_fit(input int llid, input int mode, input int length, input int rtt = 0);
      setup_length(llid, mode, 4, length, rtt);
      set_credits(llid, 20'hFFFFF, 0, 0);
    endtask

    task setup_internal_fits(input int channel);
      int single_mode;
      int other_mode;
      int shortest;
      single_mode = (channel == 0) ? 0 : 3;
      other_mode = (channel == 0) ? 3 : 0;
      shortest = shortest_grant(channel);
      note($sformatf("configuring the internal fits on channel %0d", channel));

      // set up the requests and the fills below each start bit
      for (int length = shortest; length <= 62; length++) setup_fit(fit_llid(channel, length), single_mode, length, 3 * length);
      for (int b = 1; b <= 63 - shortest; b++) setup_fit(fit_llid(channel, 64 + b), single_mode, 64 + b);

      // set up the fixed fills: both channels at the base, the other channel over each hole, bonded above each hole,
      // and two bonded lead-in pieces whose lengths each region sets
      setup_fit(fit_llid(channel, 120), other_mode, 44);
      setup_fit(fit_llid(channel, 121), other_mode, 127);
      setup_fit(fit_llid(channel, 122), single_mode, 44);
      setup_fit(fit_llid(channel, 123), 5, 65);
      setup_fit(fit_llid(channel, 124), 5, 22);
      setup_fit(fit_llid(channel, 125), 5, 22);
    endtask

    // Leave one hole [64 T + b, 64 T + 63) on a channel for each start bit b, with T = base word + 3 + shift + 3 (b - 1),
    // and request 63 - b quanta at each (62 - b with spare set, so that two start bits are set).
    // A free run that reaches bit 63 is also found through the run carried into the next lane, so bit 63 of every
    // hole word stays granted. The requests get shorter one by one, so each search starts from the first-free pointer
    // in the base word and never from the previous request's resume entry. The lane of a hole is then its distance
    // from the base word, and shifts 0 to 7 put every start bit in every lane for any lane count up to 8.
    // Bit 0 is left out because the low run finds a fit there first, and bits above 63 less the shortest grant
    // (13 TQ on channel 0, 44 TQ on channel 1) cannot hold an internal fit of any length the sizer gives.
    task internal_fits(input int channel, input int spare, input int shift);
      int count;
      int lead_in;
      int pieces;
      int length;
      logic [31:0] base;
      logic [31:0] hole;
      count = 63 - shortest_grant(channel) - spare;
      advance_time(64 * 160);
      align_time(0);
      base = pins.mpcp_time + 32'(model.lead);
      if (base[5:0] != 6'd0) fail("bench: the search base is not at a word boundary");
      note($sformatf("%0d internal fits on channel %0d, %0d spare, first hole %0d words above %08h",
                     count, channel, spare, 3 + shift, base));

      // split the bonded lead-in up to the word below the first hole into pieces of at most 448
      lead_in = 64 * (2 + shift) - 44;
      pieces = (lead_in + 447) / 448;
      for (int k = 0; k < pieces; k++) begin
        setup_length(fit_llid(channel, 124 + k), 5, 4, lead_in / pieces + (k < lead_in % pieces ? 1 : 0));
      end

      // The other channel is filled first at the base and over each hole and the word below it. The bonded fills then
      // start after this channel's first-free pointer, which stays at the base.
      send_bytes(fit_llid(channel, 120), 100, 0);
      for (int k = 0; k < pieces; k++) send_bytes(fit_llid(channel, 124 + k), 100, 0);
      for (int b = 1; b <= count; b++) begin
        send_bytes(fit_llid(channel, 121), 100, 0);
        send_bytes(fit_llid(channel, 123), 100, 0);
      end

      // fill this channel at the base and below each hole
      send_bytes(fit_llid(channel, 122), 100, 0);
      for (int b = 1; b <= count; b++) send_bytes(fit_llid(channel, 64 + b), 100, 0);

      // one request for each hole, longest first
      for (int b = 1; b <= count; b++) send_bytes(fit_llid(channel, 63 - spare - b), 100, 0);
      wait_idle("internal fits");

      // check that each request took its own hole, so the lanes and start bits are as planned
      for (int b = 1; b <= count; b++) begin
        length = 63 - spare - b;
        hole = base + 32'(64 * (3 + shift + 3 * (b - 1)) + b);
        if (!model.occupied(channel, hole - 32'd1) || !model.occupied(channel, hole) ||
            !model.occupied(channel, hole + 32'(length - 1)) || model.occupied(channel, hole + 32'(length)) == bit'(spare)) begin
          fail($sformatf("bench: the %0d TQ request did not take the hole at %08h on channel %0d", length, hole, channel));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // backpressure: pins.gnt_ready low and back-to-back reports

    task stretch_ready(input int rounds);
      for (int i = 0; i < rounds; i++) begin
        set_ready_mode(READY_OFF);
        core_step($urandom_range(400, 50));
        set_ready_mode(READY_ON);
        core_step($urandom_range(100, 20));
      end
    endtask

    task run_backpressure();
      longint accepted_before;
      int llid;
      bring_up(32'h0050_0000);
      set_exact_mode(1);
      write_profile(0, 1000, 2000, 3000, 2);
      for (int l = 0; l < 32; l++) begin
        setup_llid(l, l % 6, 0, $urandom_range(1500), $urandom_range(4), $urandom_range(4), $urandom_range(8));
        set_credits(l, 20'hFFFFF, 20'hFFFFF, 0);
      end

      // pins.gnt_ready low until the output and the queue are full
      note("gnt_ready low with the output full");
      set_ready_mode(READY_OFF);
      core_step(2);
      accepted_before = accept_count;
      for (int i = 0; i < 40; i++) send_bytes(i % 32, $urandom_range(400, 1), random_time());
      core_step(600);
      if (pins.gnt_valid !== 1'b1) fail("no grant waiting after 600 cycles of gnt_ready low");
      if (pins.rpt_ready !== 1'b0) fail("rpt_ready high with the output and the queue full");
      note($sformatf("%0d reports taken while no grant could leave", accept_count - accepted_before));
      if (accept_count - accepted_before > 14) begin
        fail($sformatf("%0d reports taken while no grant could leave", accept_count - accepted_before));
      end
      set_ready_mode(READY_ON);
      wait_idle("full output");

      // one LLID in adjacent cycles, two alternating, then all different
      note("back-to-back reports");
      for (int i = 0; i < 16; i++) send_bytes(3, $urandom_range(300, 1), random_time());
      for (int i = 0; i < 16; i++) send_bytes(4 + i % 2, $urandom_range(300, 1), random_time());
      for (int i = 0; i < 32; i++) send_bytes(i, $urandom_range(300, 1), random_time());
      wait_idle("back-to-back");

      // random pins.gnt_ready at several duties
      for (int duty = 0; duty < 3; duty++) begin
        set_ready_mode(READY_RANDOM);
        set_ready_percent((duty == 0) ? 50 : (duty == 1) ? 20 : 90);
        note($sformatf("gnt_ready random, %0d%% high", ready_percent));
        llid = 0;
        for (int i = 0; i < 100; i++) begin
          if ($urandom_range(99) >= 30) llid = $urandom_range(31);
          send_bytes(llid, $urandom_range(400, 1), random_time(), ($urandom_range(3) == 0) ? $urandom_range(4) : 0);
        end
        wait_idle("random ready");
      end

      // pins.gnt_ready toggling every cycle
      set_ready_mode(READY_TOGGLE);
      for (int i = 0; i < 100; i++) send_bytes($urandom_range(31), $urandom_range(400, 1), random_time());
      wait_idle("toggling ready");

      // long low stretches under steady reports
      note("long gnt_ready stretches");
      for (int i = 0; i < 200; i++) send_bytes($urandom_range(31), $urandom_range(400, 1), random_time(), $urandom_range(2));
      stretch_ready(8);
      set_ready_mode(READY_ON);
      wait_idle("stretches");
      check_counters("backpressure");
      for (int l = 0; l < 32; l++) check_llid(l);
    endtask

    // ------------------------------------------------------------------
    // config: registers, errors, collisions on one LLID, MAP

    // a write followed at once by a read, the read's address phase in the write's data phase
    task ahb_pipelined(input logic [15:0] write_address, input logic [31:0] data, input logic [15:0] read_address,
                                 output logic [31:0] read_data);
      int waits;
      logic write_error;
      fab_step();
      pins.ahb_hsel = 1;
      pins.ahb_haddr = write_address;
      pins.ahb_htrans = 2'b10;
      pins.ahb_hwrite = 1;
      pins.ahb_hsize = 3'd2;
      do fab_step(); while (sampled_hready !== 1'b1);

      // second address phase waits for the first data phase
      pins.ahb_haddr = read_address;
      pins.ahb_hwrite = 0;
      pins.ahb_hwdata = data;
      waits = 0;
      do begin
        fab_step();
        waits++;
      end while (sampled_hready !== 1'b1 && waits < AHB_WAIT_LIMIT);
      write_error = sampled_hresp;
      ahb_idle();
      waits = 0;
      do begin
        fab_step();
        waits++;
      end while (sampled_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT);
      read_data = sampled_hrdata;
      if (write_error || sampled_hresp) fail($sformatf("pipelined write %04h and read %04h answered ERROR", write_address, read_address));
      if (waits >= AHB_WAIT_LIMIT) fail("pipelined read never completed");
      mirror_write(write_address, data);
    endtask

    // one report and one access on LLID 100; offset = core cycles from the access to the report
    task collide(input int series, input int offset, input int round, inout int seen [3][2]);
      int word;
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] after;
      report_t report;
      ahb_result_t result;
      bit report_first;
      bit access_first;
      int choice;
      word = (series == 0) ? 0 : (series == 1) ? 2 : 3;
      report = make_report(100, 300, {8'd0, model.entry[100].last_time + 24'(1000 + round)});
      if (series == 0) data = llid_word0(0, 5, 300 + 7 * round);
      else if (series == 1) data = {12'd0, 20'(128 + offset + 8)};
      else data = 32'd0;
      previous = model.entry_word(100, word);
      if (series < 2) begin
        collision_llid = 11'd100;
        collision_word = word;
        collision_data = data;
        collision_armed = 1;
      end
      fork
        begin
          if (offset < 0) core_step(-offset);
          ahb_transfer(series < 2, llid_address(100, word), data, 3'd2, 2'b10, 0, result);
        end
        begin
          if (offset >= 0) begin
            wait (pins.ahb_hsel === 1'b1);
            core_step(offset);
          end
          send(report);
        end
      join
      wait_idle("collision");
      if (result.error) fail($sformatf("collision access answered ERROR (series %0d offset %0d)", series, offset));

      // orders that the timing leaves open
      report_first = (last_accept_cycle <= ahb_accept_cycle);
      access_first = (last_accept_cycle > ahb_done_cycle);
      if (series < 2) begin
        choice = model.last_choice;
      end else begin
        after = model.entry_word(100, 3);
        if (result.data === previous) choice = 1;
        else if (result.data === after) choice = 0;
        else begin
          fail($sformatf("read of word 3 beside a report gave %08h, expected %08h or %08h", result.data, previous, after));
          choice = 0;
        end
      end
      if ((choice == 1 && report_first) || (choice == 0 && access_first)) begin
        fail($sformatf("series %0d offset %0d: %s first, but the report came in cycle %0d and the access ran from %0d to %0d",
                       series, offset, choice == 0 ? "report" : "access", last_accept_cycle, ahb_accept_cycle, ahb_done_cycle));
      end
      seen[series][choice]++;
      check_llid(100);
      if (series == 1) set_credits(100, 100000, 0, model.entry[100].last_time);
    endtask

    task run_config();
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] patterns [4];
      ahb_result_t result;
      int seen [3][2];
      int round;
      int first_word;
      logic [15:0] unmapped [6];
      logic [15:0] read_only [9];
      int llids [$];
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      unmapped = '{16'h0028, 16'h002C, 16'h00FC, 16'h0200, 16'h1000, 16'h3FFC};
      read_only = '{FAB_STATUS, STATUS, CNT_REPORTS, CNT_GRANTS, CNT_NOFIT, CNT_DROPPED, CNT_NOREQ, 16'h4000, 16'h7FFC};
      watchdog_ns = 2_000_000;
      bring_up(32'h0060_0000);
      set_exact_mode(1);

      // reset values
      note("reset values");
      reg_expect(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
      reg_expect(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS");
      reg_expect(LEAD, 32'd2048, 32'hFFFF_FFFF, "LEAD");
      reg_expect(HORIZON_GUARD, 32'd64, 32'hFFFF_FFFF, "HORIZON_GUARD");
      for (int a = 0; a < 5; a++) reg_expect(CNT_REPORTS + 16'(4 * a), 32'd0, 32'hFFFF_FFFF, "counter");
      reg_expect(FAB_STATUS, 32'h2DBA_0001, 32'hFFFF_FFFF, "FAB_STATUS");

      // read-write registers
      note("read-write registers, reserved bits read as zero");
      pause_scheduling();
      foreach (patterns[k]) begin
        reg_write(LEAD, patterns[k]);
        reg_expect(LEAD, patterns[k] & 32'hFFFF, 32'hFFFF_FFFF, "LEAD");
        reg_write(HORIZON_GUARD, ~patterns[k]);
        reg_expect(HORIZON_GUARD, ~patterns[k] & 32'hFFFF, 32'hFFFF_FFFF, "HORIZON_GUARD");
      end
      reg_write(CTRL, 32'hFFFF_FFFF);
      reg_expect(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing ones");
      reg_write(CTRL, 32'hFFFF_FEFE);
      reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL with sched_enable cleared");
      reg_expect(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS");
      reg_expect(FAB_STATUS, 32'h2DBA_0001, 32'hFFFF_FFFF, "FAB_STATUS");
      reg_write(LEAD, 2048);
      reg_write(HORIZON_GUARD, 64);
      resume_scheduling();

      // every profile word
      note("every profile word");
      for (int p = 0; p < 32; p++) begin
        reg_write(profile_address(p, 0), $urandom);
        reg_write(profile_address(p, 1), $urandom);
      end
      for (int p = 0; p < 32; p++) begin
        reg_expect(profile_address(p, 0), {model.profile[p].peak_rate, model.profile[p].assured_rate}, 32'hFFFF_FFFF, "profile word 0");
        reg_expect(profile_address(p, 1), {4'd0, model.profile[p].guard, model.profile[p].max_grant}, 32'hFFFF_FFFF, "profile word 1");
      end

      // Write and read every word of a spread of LLIDs, every ninth plus each address bit set and clear.
      // All 2,048 would take most of the run time, and the workload writes word 0 of each of them.
      note("LLID words, reserved bits read as zero");
      for (int l = 0; l < 2048; l += 9) llids.push_back(l);
      for (int b = 0; b < 11; b++) begin
        llids.push_back(1 << b);
        llids.push_back(2047 ^ (1 << b));
      end
      llids.push_back(2047);
      foreach (llids[i]) begin
        for (int k = 0; k < 4; k++) reg_write(llid_address(llids[i], k), $urandom);
      end
      foreach (llids[i]) check_llid(llids[i]);
      note($sformatf("%0d LLIDs written and read back", llids.size()));

      // ERROR responses, with no effect
      note("ERROR responses");
      foreach (unmapped[k]) begin
        expect_error(0, unmapped[k], 3'd2, "unmapped");
        expect_error(1, unmapped[k], 3'd2, "unmapped");
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        expect_error(1, LEAD, 3'(size), "wrong size");
        expect_error(0, LEAD, 3'(size), "wrong size");
        expect_error(1, llid_address(7, 1), 3'(size), "wrong size");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1, LEAD + 16'(offset), 3'd2, "misaligned");
        expect_error(0, HORIZON_GUARD + 16'(offset), 3'd2, "misaligned");
        expect_error(1, llid_address(7, 2) + 16'(offset), 3'd2, "misaligned");
        expect_error(0, 16'h4000 + 16'(offset), 3'd2, "misaligned");
      end
      foreach (read_only[k]) expect_error(1, read_only[k], 3'd2, "write to a read-only register");
      expect_error(1, map_address(1, 517, 1), 3'd2, "write to MAP");
      reg_expect(LEAD, 32'd2048, 32'hFFFF, "LEAD after ERROR responses");
      reg_expect(HORIZON_GUARD, 32'd64, 32'hFFFF, "HORIZON_GUARD after ERROR responses");
      reg_expect(CTRL, 32'h1, 32'h1, "CTRL after ERROR responses");
      check_llid(7);
      check_counters("after ERROR responses");

      // IDLE and BUSY with the slave selected
      note("IDLE and BUSY transfers");
      ahb_transfer(1, LEAD, 32'd77, 3'd2, 2'b01, 0, result);
      if (result.error) fail("BUSY transfer answered ERROR");
      ahb_transfer(1, LEAD, 32'd78, 3'd2, 2'b00, 0, result);
      if (result.error) fail("IDLE transfer answered ERROR");
      reg_expect(LEAD, 32'd2048, 32'hFFFF, "LEAD after IDLE and BUSY");

      // pipelined transfers, in order
      note("pipelined transfers");
      pause_scheduling();
      ahb_pipelined(LEAD, 32'd3000, LEAD, value);
      if (value[15:0] !== 16'd3000) fail($sformatf("LEAD read behind its write gives %08h", value));
      ahb_pipelined(llid_address(9, 1), 32'h0123_4567, llid_address(9, 1), value);
      if (value !== model.entry_word(9, 1)) fail($sformatf("LLID word read behind its write gives %08h", value));
      ahb_pipelined(profile_address(3, 1), 32'hFFFF_FFFF, profile_address(3, 1), value);
      if (value !== 32'h0FFF_FFFF) fail($sformatf("profile word read behind its write gives %08h", value));
      reg_write(LEAD, 2048);
      resume_scheduling();

      // The read can reach the crossing while the write's acknowledge is still high in the fabric, depending on
      // the phase of the two clocks. Repeat the pair with idle gaps of 0 to 3 fabric cycles so that every phase occurs.
      note("back-to-back core accesses at every clock phase");
      for (int i = 0; i < 32; i++) begin
        fab_step(i % 4);
        data = $urandom;
        if (i % 2 == 0) begin
          ahb_pipelined(profile_address(8 + i % 8, i / 16), data, profile_address(8 + i % 8, i / 16), value);
          expected = (i / 16 == 0) ? data : {4'd0, data[27:0]};
        end else begin
          ahb_pipelined(llid_address(300 + i, 1), data, llid_address(300 + i, 1), value);
          expected = model.entry_word(300 + i, 1);
        end
        if (value !== expected) fail($sformatf("read behind a write in pair %0d gives %08h, expected %08h", i, value, expected));
      end

      // a transfer held by another slave's wait states
      note("bus ready held low by another slave");
      fab_step();
      pins.ahb_hsel = 0;
      pins.ahb_htrans = 2'b10;
      pins.ahb_haddr = 16'h1234;
      fab_step();
      pins.foreign_wait = 1;
      fork
        ahb_transfer(0, HORIZON_GUARD, 32'd0, 3'd2, 2'b10, 1, result);
        begin
          fab_step(3);
          pins.foreign_wait = 0;
        end
      join
      if (result.error || result.data[15:0] !== 16'd64) fail($sformatf("read behind a held bus gives %08h", result.data));

      // scheduling enable
      note("scheduling disabled");
      write_profile(5, 0, 0, 20'hFFFFF, 0);
      setup_llid(100, 0, 5, 300);
      set_credits(100, 100000, 0, 0);
      setup_llid(101, 1, 5, 0, 0, 0, 4095);
      set_credits(101, 100000, 0, 0);
      reg_write(CTRL, 32'h0);
      core_step(10);
      if (pins.rpt_ready !== 1'b0) fail("rpt_ready high with scheduling disabled");
      send_bytes(100, 10, 0);
      core_step(200);
      if (model.reports != 0) fail("report taken with scheduling disabled");
      reg_write(CTRL, 32'h1);
      wait_idle("enable");

      // clipped status and its clear
      send_bytes(101, 10, 0);
      wait_idle("clipped");
      check_status("clipped");
      reg_write(CTRL, 32'h101);
      reg_expect(CTRL, 32'h1, 32'h1, "CTRL after clearing");
      check_status("clipped cleared");

      // report against access on one LLID, in every relative cycle
      note("reports against accesses on one LLID");
      round = 0;
      for (int series = 0; series < 3; series++) begin
        for (int offset = -4; offset <= 40; offset++) begin
          collide(series, offset, round, seen);
          round++;
        end
        note($sformatf("series %0d: report first %0d times, access first %0d times", series, seen[series][0], seen[series][1]));
        if (seen[series][0] == 0 || seen[series][1] == 0) fail($sformatf("series %0d never saw both orders", series));
      end

      // MAP readback over the granted spans
      note("MAP readback");
      first_word = int'(pins.mpcp_time[15:6]);
      for (int w = 0; w < 72; w++) begin
        for (int c = 0; c < 2; c++) begin
          for (int h = 0; h < 2; h++) begin
            reg_expect(map_address(c, (first_word + w) % 1024, h), model.map_read(c, (first_word + w) % 1024, h, pins.mpcp_time),
                       32'hFFFF_FFFF, $sformatf("MAP channel %0d word %0d half %0d", c, (first_word + w) % 1024, h));
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        value = $urandom_range(1023);
        reg_expect(map_address(i % 2, value, i / 8), model.map_read(i % 2, value, i / 8, pins.mpcp_time), 32'hFFFF_FFFF, "MAP word");
      end
      check_counters("config");
    endtask

    // ------------------------------------------------------------------
    // horizon: small guards, the 32-bit wrap, long grants, unequal RTTs

    task run_horizon();
      int guards [8];
      int rtts [8];
      int guard;
      int length;
      longint lead;
      logic [31:0] horizon;
      guards = '{0, 1, 2, 63, 64, 65, 127, 300};
      rtts = '{0, 1, 100, 2047, 2048, 4095, 30000, 65535};
      bring_up(32'hFFFE_0000);
      write_profile(0, 4000, 16'hFFFF, 20'hFFFFF, 3);
      write_profile(1, 0, 0, 20'hFFFFF, 0);

      // long grants and unequal RTTs in a map that spans 2^32
      note("unequal RTTs and long grants across 2^32");
      set_exact_mode(1);
      for (int l = 0; l < 16; l++) begin
        setup_llid(30 + l, l % 6, 0, rtts[l % 8], $urandom_range(255), $urandom_range(255), $urandom_range(4095));
        set_credits(30 + l, 20'hFFFFF, 20'hFFFFF, 0);
      end
      for (int i = 0; i < 200; i++) send_bytes(30 + $urandom_range(15), $urandom_range(20000, 1), random_time());
      wait_idle("long grants");
      check_status("long grants");

      // traffic while the time itself crosses 2^32
      note("traffic while the time crosses 2^32");
      set_exact_mode(0);
      for (int l = 0; l < 6; l++) begin
        setup_llid(10 + l, l, 0, rtts[(l + 3) % 8], 2, 2, 6);
        set_credits(10 + l, 20'hFFFFF, 20'hFFFFF, 0);
      end
      set_time_step(32);
      set_time_remaining(-1);
      set_time_mode(TIME_STEP);
      for (int i = 0; i < 400; i++) send_bytes(10 + $urandom_range(5), $urandom_range(2000, 1), random_time(), $urandom_range(8, 2));
      wait_idle("moving time");
      set_time_mode(TIME_HOLD);
      if (pins.mpcp_time[31]) fail("bench: the time did not cross 2^32");
      settle();

      // Load the timeline while the time runs at its fastest, 64 TQ a cycle, then probe a fit that ends exactly
      // at the horizon. The probe can fit only if expiry clearing kept pace, because a lagging clear pulls the
      // horizon in.
      note("fit at the horizon after full load at 64 TQ per cycle");
      reg_write(HORIZON_GUARD, 0);
      setup_length(20, 0, 1, 13);
      set_credits(20, 20'hFFFFF, 0, 0);
      set_time_step(64);
      set_time_remaining(-1);
      set_time_mode(TIME_STEP);
      for (int i = 0; i < 300; i++) send_bytes(10 + $urandom_range(5), $urandom_range(2000, 1), random_time());
      wait_idle("fast time");
      settle();
      set_exact_mode(1);
      horizon = horizon_end(pins.mpcp_time, 16'd0);
      set_lead(int'(time_diff(horizon, pins.mpcp_time) - 13));
      send_bytes(20, 100, 0);
      wait_idle("fit after fast time", 2000);

      // probes at the horizon: one fit ending exactly there, then none
      note("fits at the horizon with small guards");
      set_exact_mode(1);
      for (int i = 0; i < 16; i++) begin
        guard = guards[i % 8];
        advance_time(4096);
        align_time((i * 37) % 64);
        reg_write(HORIZON_GUARD, guard);
        length = 13 + (i * 29) % 430;
        setup_length(20, 0, 1, length, (i * 4099) % 65536);
        set_credits(20, 20'hFFFFF, 0, 0);
        horizon = horizon_end(pins.mpcp_time, 16'(guard));
        lead = time_diff(horizon, pins.mpcp_time) - length;
        set_lead(int'(lead));
        send_bytes(20, 100, 0);
        wait_idle("horizon fit");
        send_bytes(20, 100, 0);
        wait_idle("horizon no fit");
      end
      if (model.nofits < 16) fail("bench: probes beyond the horizon found room");

      // base past the horizon
      reg_write(HORIZON_GUARD, 32'hFFFF);
      send_bytes(20, 100, 0);
      wait_idle("guard over the map");
      check_counters("horizon");
      check_llid(20);
    endtask

    // ------------------------------------------------------------------
    // resets

    task traffic_loop();
      forever begin
        core_step();
        if (traffic_on && report_queue.size() < 3 && $urandom_range(3) == 0) begin
          send_bytes($urandom_range(7), $urandom_range(1500, 1), random_time());
        end
      end
    endtask

    task configure_traffic();
      write_profile(0, 512, 4096, 2000, 2);
      for (int l = 0; l < 8; l++) setup_llid(l, l % 6, 0, 100 * l, 1, 1, 2);
    endtask

    // after a core reset: ERROR until ready, reset values, set-up, quiet period
    task recover_core(input longint released);
      set_time_mode(TIME_HOLD);
      wait_core_ready(released);
      reg_expect(CTRL, 32'h1, 32'h1, "CTRL after reset");
      reg_expect(HORIZON_GUARD, 32'd64, 32'hFFFF, "HORIZON_GUARD after reset");
      reg_expect(CNT_REPORTS, 32'd0, 32'hFFFF_FFFF, "CNT_REPORTS after reset");
      check_llid(0);
      check_llid(200, 2);
      configure_traffic();
      end_quiet();
      set_time_fraction(0.0);
      set_time_mode(TIME_REAL);
    endtask

    // first access after a fabric reset: FAB_STATUS reads its id
    task fab_first_access(input string where);
      ahb_result_t result;
      fab_step(FAB_RELEASE_EDGES);
      ahb_transfer(0, FAB_STATUS, 32'd0, 3'd2, 2'b10, 1, result);
      if (result.aborted || result.error || result.data[31:16] !== 16'h2DBA) begin
        fail($sformatf("%s: first FAB_STATUS read gives %08h, error %b", where, result.data, result.error));
      end
    endtask

    // a core write at once after a fabric reset: OKAY with effect or ERROR without
    task fab_first_write(input string where, input logic [31:0] data);
      ahb_result_t result;
      logic [31:0] previous;
      logic [31:0] value;
      previous = {16'd0, model.guard};
      fab_step(FAB_RELEASE_EDGES);
      ahb_transfer(1, HORIZON_GUARD, data, 3'd2, 2'b10, 1, result);
      fab_step(6);
      reg_read(HORIZON_GUARD, value);
      if (!result.error && value[15:0] !== data[15:0]) fail($sformatf("%s: write answered OKAY but HORIZON_GUARD is %08h", where, value));
      if (result.error && value[15:0] !== previous[15:0]) fail($sformatf("%s: write answered ERROR but HORIZON_GUARD is %08h", where, value));
      if (!result.error) mirror_write(HORIZON_GUARD, data);
    endtask

    // FAB_STATUS across core resets
    localparam int STATUS_RESETS = 8;

    // Core cycles from the release of a core reset to the first read of core_ready as 1. The clear of the
    // LLID store takes 256 of them, and the reset and status synchronizers add about a dozen.
    localparam int READY_EARLIEST = 256;
    localparam int READY_LATEST = 290;

    // reads kept up in the quiet period, and the limit while waiting for core_ready
    localparam int QUIET_READS = 24;
    localparam int STATUS_READ_LIMIT = 200;

    // Read FAB_STATUS on every fab_clk cycle across a core reset, released once in each eighth of the fab_clk
    // period. The time is held, so the quiet period never ends and a read of 0x2DBA0001 after quiet has read 1
    // fails. The reads begin before the reset is asserted, so that the state before it is seen first.
    task status_across_resets();
      realtime fab_period;
      realtime fab_edge;
      realtime phase;
      longint released;
      logic [31:0] value;
      int steps;
      int reads;
      int ready_reads;
      int ready_cycles;
      int total;
      int count [4];
      bit armed;
      bit reached;
      bit quiet_seen;
      bit ready;

      note("FAB_STATUS across core resets, with the time held in the quiet period");
      boot(32'h0040_0000);

      // measure fab_clk
      @(posedge pins.fab_clk);
      fab_edge = $realtime;
      @(posedge pins.fab_clk);
      fab_period = $realtime - fab_edge;

      total = 0;
      for (int pass = 0; pass < STATUS_RESETS; pass++) begin
        released = -1;
        fork
          // read FAB_STATUS back to back
          begin
            pins.ahb_hsel = 1;
            pins.ahb_haddr = FAB_STATUS;
            pins.ahb_htrans = 2'b10;
            pins.ahb_hwrite = 0;
            pins.ahb_hsize = 3'd2;
            fab_step();
            if (sampled_hready !== 1'b1) fail("first FAB_STATUS read of the stream waited");
            reads = 0;
            ready_reads = 0;
            count = '{default: 0};
            armed = 0;
            reached = 0;
            quiet_seen = 0;
            ready = 0;
            ready_cycles = -1;
            while (ready_reads < QUIET_READS && reads < STATUS_READ_LIMIT) begin
              fab_step();
              reads++;
              value = sampled_hrdata;
              if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0) begin
                fail($sformatf("reset %0d: FAB_STATUS read %0d waited or answered ERROR", pass, reads));
                continue;
              end
              if ($isunknown(value) || value[31:2] !== {16'h2DBA, 14'd0}) begin
                fail($sformatf("reset %0d: FAB_STATUS read %0d gives %08h", pass, reads, value));
                continue;
              end
              count[value[1:0]]++;
              if (value[1:0] == 2'b01 && armed) begin
                fail($sformatf("reset %0d: FAB_STATUS read %0d gives %08h after quiet read 1 (%0d core cycles after the release)",
                               pass, reads, value, released < 0 ? -1 : cycle - released));
              end
              if (value[1]) armed = 1;

              // reset seen, then quiet during the initialization, then core_ready
              if (!reached && !value[0]) reached = 1;
              if (reached && !ready && value[1:0] == 2'b10) quiet_seen = 1;
              if (reached && !ready && value[0]) begin
                ready = 1;
                if (!quiet_seen) fail($sformatf("reset %0d: quiet never read 1 during the initialization", pass));
                if (released < 0 || cycle - released < READY_EARLIEST || cycle - released > READY_LATEST) begin
                  fail($sformatf("reset %0d: core_ready read 1 %0d core cycles after the release, expected %0d to %0d",
                                 pass, released < 0 ? -1 : cycle - released, READY_EARLIEST, READY_LATEST));
                end
                ready_cycles = int'(cycle - released);
              end else if (ready && !value[0]) begin
                fail($sformatf("reset %0d: core_ready fell again at FAB_STATUS read %0d", pass, reads));
              end
              if (ready) ready_reads++;
            end

            // last data phase
            ahb_idle();
            fab_step();
            if (!reached) fail($sformatf("reset %0d: FAB_STATUS never showed the core reset", pass));
            if (!ready) fail($sformatf("reset %0d: core_ready never read 1 in %0d reads", pass, reads));
            total += reads;
            note($sformatf("reset %0d at %0.3f ns after fab_clk: %0d reads (%0d %0d %0d %0d of 0x2DBA0000..3), ready after %0d cycles",
                           pass, phase, reads, count[0], count[1], count[2], count[3], ready_cycles));
          end

          begin
            fab_step(3);

            // find a core_clk edge in this pass's eighth of the fab_clk period
            @(posedge pins.fab_clk);
            fab_edge = $realtime;
            steps = 0;
            do begin
              core_step();
              steps++;
              phase = $realtime - fab_edge;
              phase = phase - fab_period * $floor(phase / fab_period);
            end while (int'($floor(phase * STATUS_RESETS / fab_period)) != pass && steps < 40);
            if (steps >= 40) fail($sformatf("reset %0d: no core_clk edge found at its phase", pass));
            pulse_core_reset(8);
            released = cycle;
          end
        join
      end
      note($sformatf("FAB_STATUS checked on %0d back-to-back reads over %0d core resets", total, STATUS_RESETS));
    endtask

    task run_resets();
      ahb_result_t result;
      longint released;
      longint fab_start;
      int fab_length;
      int core_length;
      logic [31:0] previous;
      logic [31:0] data;
      logic [31:0] value;
      watchdog_ns = 3_000_000;

      // random start: every input random with the resets released
      note("random start");
      set_random_inputs(1);
      pins.core_rst_n = 1;
      pins.fab_rst_n = 1;
      for (int i = 0; i < 12; i++) begin
        fab_step();
        pins.ahb_hsel = 1'($urandom);
        pins.ahb_haddr = 16'($urandom);
        pins.ahb_htrans = 2'($urandom);
        pins.ahb_hwrite = 1'($urandom);
        pins.ahb_hsize = 3'($urandom);
        pins.ahb_hwdata = $urandom;
      end
      set_random_inputs(0);
      bring_up(32'hFFFF_C000);
      configure_traffic();
      setup_llid(200, 0, 0, 0);
      set_exact_mode(0);
      set_time_fraction(0.0);
      set_time_mode(TIME_REAL);
      set_ready_mode(READY_RANDOM);
      set_ready_percent(80);
      fork
        traffic_loop();
      join_none
      set_traffic_on(1);
      core_step(300);

      // length of one crossing write
      fab_start = fab_cycle;
      reg_write(llid_address(200, 1), 32'h0000_0101);
      fab_length = int'(fab_cycle - fab_start);
      core_length = int'(ahb_done_cycle - ahb_accept_cycle) + 4;
      note($sformatf("a crossing write takes %0d fabric cycles, %0d core cycles from address to response", fab_length, core_length - 4));

      // fabric reset alone, idle and under traffic
      for (int pass = 0; pass < 2; pass++) begin
        set_traffic_on(pass);
        if (pass == 0) wait_idle("previous fabric reset");
        note($sformatf("fabric reset alone, %s", pass == 0 ? "idle" : "under traffic"));
        pins.fab_rst_n = 0;
        fab_step(8);
        pins.fab_rst_n = 1;
        fab_first_access("fabric reset");
        fab_first_write("fabric reset", 32'd70 + pass);
        pins.fab_rst_n = 0;
        fab_step(8);
        pins.fab_rst_n = 1;
        fab_first_write("fabric reset", 32'd80 + pass);
      end

      // fabric reset in each cycle of a crossing write
      note("fabric reset in each cycle of a crossing write");
      for (int j = 0; j <= fab_length + 2; j++) begin
        previous = model.entry_word(200, 1);
        data = {4'd0, 12'(j), 8'(j + 1), 8'(j + 2)};
        fork
          ahb_transfer(1, llid_address(200, 1), data, 3'd2, 2'b10, 0, result);
          begin
            wait (pins.ahb_hsel === 1'b1);
            fab_step(j);
            pins.fab_rst_n = 0;
          end
        join
        if (pins.fab_rst_n !== 1'b0) pins.fab_rst_n = 0;
        fab_step(8);
        pins.fab_rst_n = 1;
        fab_first_access("fabric reset in a transfer");
        reg_read(llid_address(200, 1), value);
        if (value !== previous && value !== data) begin
          fail($sformatf("fabric reset %0d cycles into a write left %08h, expected %08h or %08h", j, value, previous, data));
        end else if (value === data) begin
          mirror_write(llid_address(200, 1), data);
        end
        if (!result.aborted && !result.error && value !== data) fail("a write answered OKAY previous the fabric reset was lost");
      end

      // core reset alone, idle and under traffic, with a report and an access right after
      for (int pass = 0; pass < 2; pass++) begin
        set_traffic_on(pass);
        if (pass == 0) wait_idle("previous core reset");
        note($sformatf("core reset alone, %s", pass == 0 ? "idle" : "under traffic"));
        pins.core_rst_n = 0;
        core_step(8);
        pins.core_rst_n = 1;
        released = cycle;
        send_bytes(1, 100, random_time());
        ahb_transfer(0, LEAD, 32'd0, 3'd2, 2'b10, 1, result);
        if (!result.error) fail("core access right after the core reset answered OKAY");
        recover_core(released);
        core_step(400);
      end

      // core reset in each cycle of a crossing write
      note("core reset in each cycle of a crossing write");
      for (int k = 0; k <= core_length; k++) begin
        fork
          ahb_transfer(1, LEAD, 32'd1000 + 32'(k), 3'd2, 2'b10, 0, result);
          begin
            wait (pins.ahb_hsel === 1'b1);
            core_step(k);
            pins.core_rst_n = 0;
            core_step(8);
            pins.core_rst_n = 1;
            released = cycle;
            send_bytes(2, 100, random_time());
          end
        join
        recover_core(released);
        core_step(100);
      end

      // both resets together, under traffic and inside a transfer
      note("both resets together");
      for (int k = 0; k < 16; k += 5) begin
        fork
          ahb_transfer(1, HORIZON_GUARD, 32'd100 + 32'(k), 3'd2, 2'b10, 0, result);
          begin
            wait (pins.ahb_hsel === 1'b1);
            core_step(k);
            pins.core_rst_n = 0;
            pins.fab_rst_n = 0;
            fab_step(8);
            pins.core_rst_n = 1;
            pins.fab_rst_n = 1;
            released = cycle;
            send_bytes(3, 100, random_time());
            fab_first_access("both resets");
          end
        join
        recover_core(released);
        core_step(200);
      end

      set_traffic_on(0);
      wait_idle("resets");
      check_counters("resets");

      status_across_resets();
    endtask

    // ------------------------------------------------------------------
    // shift: checkerboard on every chain

    // The fill must exceed the longest chain of the layout (1,034 flops), so that every scan flop toggles
    // on every edge of the window.
    localparam int SHIFT_FILL_CYCLES = 1100;
    localparam int SHIFT_WINDOW_CYCLES = 100;

    task run_shift();
      real start_ns;
      bring_up(32'h0070_0000);
      set_judging(0);
      pins.scan_mode = 1;
      pins.core_clock_on = 0;
      pins.fab_clock_on = 0;
      pins.scan_clock_on = 1;
      repeat (4) @(posedge pins.scan_clk);
      #1.0;
      pins.scan_en = 1;
      start_ns = $realtime;

      // fill the chains, then the power window
      for (int i = 0; i <= SHIFT_FILL_CYCLES + SHIFT_WINDOW_CYCLES; i++) begin
        @(posedge pins.scan_clk);
        if (i == SHIFT_FILL_CYCLES) $display("FIGURE shift_window_start_ns %0.1f", $realtime);
        if (i == SHIFT_FILL_CYCLES + SHIFT_WINDOW_CYCLES) $display("FIGURE shift_window_end_ns %0.1f", $realtime);
        #1.0;
        pins.scan_in = (i % 2 == 0) ? 16'h5555 : 16'hAAAA;
      end
      note($sformatf("shifted %0d fill and %0d window cycles from %0.1f ns to %0.1f ns", SHIFT_FILL_CYCLES,
                     SHIFT_WINDOW_CYCLES, start_ns, $realtime));
      pins.scan_en = 0;
      repeat (4) @(posedge pins.scan_clk);
      pins.scan_clock_on = 0;
      pins.core_clock_on = 1;
      pins.fab_clock_on = 1;
    endtask

    // ------------------------------------------------------------------
    // scan: the test modes as seen at the ports

    // group test clock step, typical, and the tolerance on it
    localparam real STAGGER_NS = 0.25;
    localparam real STAGGER_TOLERANCE = 0.2;

    // The output hold is gated straight from scan_en, and gates have no delay in simulation.
    localparam real HOLD_GATES_NS = 0.1;

    // group 3 falling edge window
    localparam real HOLD_SE_EARLY_NS = 3 * STAGGER_NS * (1.0 - STAGGER_TOLERANCE);
    localparam real HOLD_SE_LATE_NS = 3 * STAGGER_NS * (1.0 + STAGGER_TOLERANCE);

    // unused profile, rate all ones
    localparam int ONES_PROFILE = 31;

    // Start time and report timestamp of the first grant held in shift. The second grant uses the inverted bits.
    localparam logic [31:0] HOLD_TIME = 32'h5554_0000;
    localparam logic [31:0] HOLD_TIMESTAMP = 32'h5A3C_96E1;
    localparam int HOLD_RTT = 16'h0F3F;

    // Flush for the longest chain (1,034 flops) and the checked cycles after it, so the checked cycles all see
    // the checkerboard. With 1,088 cycles the check began 10 cycles before it reached scan_out.
    localparam int FLUSH_CYCLES = 1120;
    localparam int FLUSH_CHECKED = 64;

    // AHB transfer on scan_clk, which clocks the slave and the core in the test modes
    task scan_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
      logic ready;
      int waits;
      rdata = '0;
      error = 1;
      @(posedge pins.scan_clk);
      #0.5;
      pins.ahb_hsel = 1;
      pins.ahb_haddr = address;
      pins.ahb_htrans = 2'b10;
      pins.ahb_hwrite = write;
      pins.ahb_hsize = 3'd2;

      // address phase
      waits = 0;
      do begin
        ready = pins.ahb_hreadyout;
        @(posedge pins.scan_clk);
        #0.5;
        waits++;
      end while (ready !== 1'b1 && waits < AHB_WAIT_LIMIT);
      ahb_idle();
      pins.ahb_hwdata = wdata;

      // data phase
      waits = 0;
      do begin
        ready = pins.ahb_hreadyout;
        error = pins.ahb_hresp;
        rdata = pins.ahb_hrdata;
        @(posedge pins.scan_clk);
        #0.5;
        waits++;
      end while (ready !== 1'b1 && waits < AHB_WAIT_LIMIT);
      if (ready !== 1'b1) begin
        fail($sformatf("AHB transfer at %04h on scan_clk never completed", address));
        error = 1;
      end
    endtask

    task scan_read(input logic [15:0] address, output logic [31:0] data);
      logic error;
      scan_access(0, address, 32'd0, data, error);
      if (error !== 1'b0) fail($sformatf("read of %04h in scan_mode answered ERROR", address));
      if ($isunknown(data)) fail($sformatf("unknown read data %h from %04h in scan_mode", data, address));
    endtask

    task scan_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      logic error;
      scan_access(1, address, data, ignored, error);
      if (error !== 1'b0) fail($sformatf("write of %08h to %04h in scan_mode answered ERROR", data, address));
    endtask

    // Enter capture. The retiming flops have no reset, so SE could be high at the first capture edge
    // until they have seen a falling edge of scan_clk with scan_en low.
    task enter_scan();
      set_judging(0);
      pins.scan_en = 0;
      pins.scan_clock_on = 1;
      repeat (2) @(negedge pins.scan_clk);
      pins.scan_clock_on = 0;
      #5.0;

      // Switch scan_mode just after a core_clk edge, while core_clk is high and scan_clk is stopped low,
      // so the clock roots see a falling edge and no extra rising one.
      core_step();
      pins.scan_mode = 1;
      core_step();
      pins.core_clock_on = 0;
      pins.fab_clock_on = 0;
      pins.scan_clock_on = 1;
      repeat (4) @(posedge pins.scan_clk);
      #0.5;
    endtask

    task leave_scan();
      pins.scan_en = 0;
      repeat (2) @(posedge pins.scan_clk);
      #0.5;
      pins.scan_clock_on = 0;
      #10.0;
      pins.scan_mode = 0;
      pins.core_clock_on = 1;
      pins.fab_clock_on = 1;
      core_step(4);
    endtask

    // a grant that waits at the port with gnt_ready low, on channel 0 with no RTT
    task hold_grant(output logic [31:0] arrival);
      hold_grant_of(100, 0, 0, 10, 0, pins.mpcp_time, arrival);
    endtask

    // hold a chosen grant at the port
    task hold_grant_of(input int llid, input int mode, input int rtt, input int unsigned bytes, input int assured,
                       input logic [31:0] timestamp, output logic [31:0] arrival);
      int waited;
      write_profile(5, 0, 0, 20'hFFFFF, 0);
      setup_llid(llid, mode, 5, rtt);
      set_credits(llid, bytes > 100000 ? int'(bytes) : 100000, assured, 0);
      set_ready_mode(READY_OFF);
      send_bytes(llid, bytes, timestamp);
      waited = 0;
      while (pins.gnt_valid !== 1'b1 && waited < 200) begin
        core_step();
        waited++;
      end
      if (pins.gnt_valid !== 1'b1) fail("bench: no grant to hold");
      arrival = pins.gnt_data[47:16];
    endtask

    // Pull core_rst_n low, which scan_mode passes straight to the registers, and time the fall of
    // rpt_ready (group 1) and gnt_valid (group 2) from the scan_clk edge that takes it.
    task reset_edge_delays(output real rpt_delay, output real gnt_delay);
      realtime edge_time;
      rpt_delay = -1.0;
      gnt_delay = -1.0;
      if (pins.rpt_ready !== 1'b1 || pins.gnt_valid !== 1'b1) begin
        fail($sformatf("bench: rpt_ready %b and gnt_valid %b before the reset, both must be 1", pins.rpt_ready, pins.gnt_valid));
      end
      pins.core_rst_n = 0;
      @(posedge pins.scan_clk);
      edge_time = $realtime;
      for (int step = 0; step <= 300; step++) begin
        if (rpt_delay < 0.0 && pins.rpt_ready === 1'b0) rpt_delay = $realtime - edge_time;
        if (gnt_delay < 0.0 && pins.gnt_valid === 1'b0) gnt_delay = $realtime - edge_time;
        #0.005;
      end
      @(posedge pins.scan_clk);
      #0.5;
      pins.core_rst_n = 1;
    endtask

    function void check_group_delay(input string what, input int group, input real delay, input bit staggered);
      real expected;
      expected = staggered ? group * STAGGER_NS : 0.0;
      if (delay < 0.0) begin
        fail($sformatf("%s: the group %0d port never changed after the edge", what, group));
      end else if (staggered && (delay < expected * (1.0 - STAGGER_TOLERANCE) || delay > expected * (1.0 + STAGGER_TOLERANCE))) begin
        fail($sformatf("%s: group %0d changed %0.3f ns after scan_clk, expected %0.3f ns within 20%%", what, group, delay, expected));
      end else if (!staggered && delay > STAGGER_NS / 2.0) begin
        fail($sformatf("%s: group %0d changed %0.3f ns after scan_clk, expected with the edge", what, group, delay));
      end else begin
        note($sformatf("%s: group %0d port changed %0.3f ns after scan_clk", what, group, delay));
      end
    endfunction

    // ------------------------------------------------------------------
    // output hold in shift

    // output bits seen held from 1
    held_outputs_t hold_ones = '0;

    function held_outputs_t port_outputs();
      held_outputs_t value;
      value.rpt_ready = pins.rpt_ready;
      value.gnt_valid = pins.gnt_valid;
      value.gnt_data = pins.gnt_data;
      value.ahb_hreadyout = pins.ahb_hreadyout;
      value.ahb_hresp = pins.ahb_hresp;
      value.ahb_hrdata = pins.ahb_hrdata;
      return value;
    endfunction

    function string outputs_text(input held_outputs_t value);
      return $sformatf("rpt_ready %b gnt_valid %b gnt_data %h ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h", value.rpt_ready,
                       value.gnt_valid, value.gnt_data, value.ahb_hreadyout, value.ahb_hresp, value.ahb_hrdata);
    endfunction

    function void check_held(input string what);
      held_outputs_t value;
      value = port_outputs();
      if (value !== '0) fail($sformatf("%s, outputs not held at 0 (%s)", what, outputs_text(value)));
    endfunction

    // Poll the hold every 0.25 ns over the given number of shift edges, and return 0.5 ns after the last edge.
    // Only the first failure is reported.
    task watch_held(input string what, input int edges);
      bit failed;
      failed = 0;
      for (int count = 1; count <= edges; count++) begin
        @(posedge pins.scan_clk);
        for (int k = 0; k < ((count == edges) ? 1 : 19); k++) begin
          #0.25;
          if (!failed && port_outputs() !== '0) begin
            fail($sformatf("%s, outputs not held at 0 %0.2f ns after shift edge %0d (%s)", what, 0.25 * (k + 1), count,
                           outputs_text(port_outputs())));
            failed = 1;
          end
        end
      end
      #0.25;
    endtask

    // Time the first output change after scan_en reaches the pin, polling every 5 ps for 1 ns. The outputs are
    // returned as they were before scan_en changed and as they first changed, and delay is -1 without a change.
    task time_hold_change(input logic level, output real delay, output held_outputs_t at_pin, output held_outputs_t changed);
      realtime pin_time;
      at_pin = port_outputs();
      changed = at_pin;
      delay = -1.0;

      // drive scan_en to the pin
      pins.scan_en = level;
      wait (pins.scan_en_seen === level);
      pin_time = $realtime;

      // poll for the change
      for (int step = 0; step <= 200; step++) begin
        if (port_outputs() !== at_pin) begin
          delay = $realtime - pin_time;
          changed = port_outputs();
          break;
        end
        #0.005;
      end
    endtask

    // judge the hold delay
    function void check_hold_delay(input string what, input real delay);
      if (delay < 0.0) begin
        fail($sformatf("%s not seen, the outputs did not change within 1 ns of scan_en at the pin", what));
      end else if (delay > HOLD_GATES_NS) begin
        fail($sformatf("%s %0.3f ns after scan_en at the pin, expected within %0.3f ns (gates only)", what, delay, HOLD_GATES_NS));
      end else begin
        note($sformatf("%s %0.3f ns after scan_en at the pin", what, delay));
      end
    endfunction

    // Check the hold with a grant waiting on gnt_data and ahb_hrdata loaded in func. Shift starts in the first
    // cycle of an ERROR response so that ahb_hresp is 1 as well. After the hold, ahb_hrdata must show the status
    // word that SE loaded in shift.
    task check_output_hold(input held_outputs_t shown, input logic [31:0] status);
      held_outputs_t value;
      held_outputs_t at_pin;
      held_outputs_t changed;
      held_outputs_t expected;
      real delay;

      // compare capture with func
      value = port_outputs();
      if (value !== shown) fail($sformatf("capture: outputs %s, expected the func values %s", outputs_text(value), outputs_text(shown)));

      // start an ERROR response
      @(posedge pins.scan_clk);
      #0.5;
      pins.ahb_hsel = 1;
      pins.ahb_haddr = FAB_STATUS;
      pins.ahb_htrans = 2'b10;
      pins.ahb_hwrite = 1;
      pins.ahb_hsize = 3'd2;
      @(posedge pins.scan_clk);
      #0.5;
      ahb_idle();

      // raise scan_en in its first cycle
      time_hold_change(1'b1, delay, at_pin, changed);
      expected = shown;
      expected.ahb_hreadyout = 0;
      expected.ahb_hresp = 1;
      if (at_pin !== expected) fail($sformatf("capture: outputs %s in the ERROR response, expected %s", outputs_text(at_pin), outputs_text(expected)));
      if (changed !== '0) fail($sformatf("shift: outputs changed to %s when scan_en rose, expected 0", outputs_text(changed)));
      check_hold_delay("shift: hold start", delay);
      hold_ones = hold_ones | at_pin;

      // check across SE retiming
      @(negedge pins.scan_clk);
      #0.5;
      check_held("shift: before the SE retiming edge");
      #1.0;
      check_held("shift: after the SE retiming edge");

      // check through three shift edges
      watch_held("shift: output hold", 3);

      // release in the last load cycle
      time_hold_change(1'b0, delay, at_pin, changed);
      expected = shown;
      expected.ahb_hrdata = status;
      if (changed !== expected) fail($sformatf("shift: outputs %s when scan_en fell, expected the flop values %s", outputs_text(changed), outputs_text(expected)));
      check_hold_delay("shift: hold release", delay);

      // The grant must still be waiting once SE has fallen, and the capture edge must find every clock gate closed.
      @(negedge pins.scan_clk);
      #1.5;
      value = port_outputs();
      if (value !== expected) fail($sformatf("capture: outputs %s after SE fell, expected %s", outputs_text(value), outputs_text(expected)));

      // check after the capture edge
      @(posedge pins.scan_clk);
      #1.0;
      value = port_outputs();
      if (value !== expected) fail($sformatf("capture: outputs %s after the capture edge, expected %s", outputs_text(value), outputs_text(expected)));
    endtask

    // Pulse core_rst_n from from_ns to to_ns after the second shift edge, and leave shift at that edge. In scan_mode
    // the pin acts directly as a synchronous reset, so rpt_ready (group 1) and gnt_valid (group 2) show after the
    // hold whether their delayed edge took it.
    task shift_reset_pulse(input real from_ns, input real to_ns, output logic rpt_after, output logic gnt_after);
      held_outputs_t before_hold;

      // check both flops start at 1
      if (pins.rpt_ready !== 1'b1 || pins.gnt_valid !== 1'b1) begin
        fail($sformatf("bench: rpt_ready %b and gnt_valid %b before the reset pulse, expected both 1", pins.rpt_ready, pins.gnt_valid));
      end

      // enter shift
      @(posedge pins.scan_clk);
      #0.5;
      before_hold = port_outputs();
      pins.scan_en = 1;
      #0.7;
      check_held("shift: scan_en high before the first shift edge");
      hold_ones = hold_ones | before_hold;

      // pulse after the second edge
      pins.rst_pulse_from_ns = from_ns;
      pins.rst_pulse_to_ns = to_ns;
      watch_held("shift: reset pulse", 1);
      pins.rst_pulse_armed = 1;
      watch_held("shift: reset pulse", 1);
      pins.rst_pulse_armed = 0;
      pins.scan_en = 0;

      // sample once SE has fallen
      @(negedge pins.scan_clk);
      #1.5;
      rpt_after = pins.rpt_ready;
      gnt_after = pins.gnt_valid;
      if ($isunknown(port_outputs())) fail($sformatf("shift: unknown outputs after the reset pulse (%s)", outputs_text(port_outputs())));
      if (pins.ahb_hreadyout !== 1'b1) fail("shift: ahb_hreadyout 0 in the last load cycle after the reset pulse, expected 1 from the idle slave");
    endtask

    // Pulse core_rst_n over the edge window of one group. Groups 1 and 2 must take the reset only when their
    // window lies in the pulse.
    task check_group_window(input int group);
      real from_ns;
      real to_ns;
      logic rpt_after;
      logic gnt_after;
      logic rpt_expected;
      logic gnt_expected;

      // pulse over the group window
      from_ns = group * STAGGER_NS * (1.0 - STAGGER_TOLERANCE);
      to_ns = group * STAGGER_NS * (1.0 + STAGGER_TOLERANCE);
      shift_reset_pulse(from_ns, to_ns, rpt_after, gnt_after);

      // check which groups took it
      rpt_expected = (group != 1);
      gnt_expected = (group != 2);
      if (rpt_after !== rpt_expected || gnt_after !== gnt_expected) begin
        fail($sformatf("shift: core_rst_n low from %0.3f to %0.3f ns after scan_clk left rpt_ready (group 1) %b and gnt_valid (group 2) %b, expected %b and %b because only the group %0d edge lies in the pulse",
                       from_ns, to_ns, rpt_after, gnt_after, rpt_expected, gnt_expected, group));
      end else begin
        note($sformatf("shift: core_rst_n low from %0.3f to %0.3f ns after scan_clk reached only group %0d", from_ns, to_ns, group));
      end
    endtask

    // Raise scan_en offset_ns after a rising edge of scan_clk (after a falling edge with after_fall), keep it high
    // for keep rising edges, and read ahb_hrdata in the last load cycle. SE opens the read-data clock gate of the AHB
    // slave at every shift edge, so the status word replaces the word read before only if an edge shifted.
    task se_load(input bit after_fall, input real offset_ns, input int keep, output bit loaded);
      logic [31:0] status;
      logic [31:0] value;

      // read two different words
      scan_read(FAB_STATUS, status);
      scan_read(profile_address(ONES_PROFILE, 0), value);
      if (value === status) fail("bench: the profile word reads the same as the status word");

      // capture: the gate stays closed between transfers
      repeat (3) @(posedge pins.scan_clk);
      #0.5;
      if (pins.ahb_hrdata !== value) fail($sformatf("ahb_hrdata changed from %08h to %08h in capture", value, pins.ahb_hrdata));

      // raise scan_en
      @(posedge pins.scan_clk);
      if (after_fall) begin
        pins.scan_en_rise_ns = offset_ns;
        pins.scan_en_rise_armed = 1;
        wait (pins.scan_en_seen === 1'b1);
        pins.scan_en_rise_armed = 0;
      end else begin
        #(offset_ns);
        pins.scan_en = 1;
        wait (pins.scan_en_seen === 1'b1);
      end

      // The outputs must be held as soon as scan_en reaches the pin, whether or not SE has followed it yet.
      #0.05;
      check_held("shift: scan_en high at the pin");

      // shift for keep edges
      repeat (keep) @(posedge pins.scan_clk);
      #0.5;
      pins.scan_en = 0;

      // read the result in the last load cycle
      @(negedge pins.scan_clk);
      #0.5;
      if (pins.ahb_hreadyout !== 1'b1) fail("shift: ahb_hreadyout 0 in the last load cycle, expected 1 from the idle slave");
      if (pins.ahb_hrdata !== status && pins.ahb_hrdata !== value) begin
        fail($sformatf("ahb_hrdata reads %08h after the shift, expected the status word %08h or the word read before %08h", pins.ahb_hrdata, status, value));
      end
      loaded = (pins.ahb_hrdata === status);
      repeat (2) @(posedge pins.scan_clk);
      #0.5;
    endtask

    // count edges until the gate opens, -1 if it never does within 3
    task se_load_edges(input bit after_fall, input real offset_ns, output int edges);
      bit loaded;
      edges = -1;
      for (int keep = 1; keep <= 3; keep++) begin
        se_load(after_fall, offset_ns, keep, loaded);
        if (loaded) begin
          edges = keep;
          break;
        end
      end
    endtask

    // LLID reads and writes in capture. Every bank's bypass gives the write data of the intake pipeline,
    // so each read returns the entry of the access before it, whatever LLID it names.
    task check_store_bypass();
      logic [31:0] first [4];
      logic [31:0] value;
      logic [31:0] expected [4];
      note("LLID store bypass");
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 4; k++) begin
          scan_read(llid_address(40 + b, k), value);
          if (b == 0) begin
            first[k] = value;
          end else if (value !== first[k]) begin
            fail($sformatf("bank %0d word %0d reads %08h in capture, bank 0 gave %08h", b, k, value, first[k]));
          end
        end
      end

      // writes merge into that entry, reserved bits forced to 0
      scan_write(llid_address(46, 0), 32'hA5A5_FFFF);
      scan_write(llid_address(43, 1), 32'hFFFF_FFFF);
      expected = '{32'hA5A5_01FF, 32'h0FFF_FFFF, first[2], first[3]};
      for (int b = 7; b >= 0; b--) begin
        for (int k = 0; k < 4; k++) begin
          scan_read(llid_address(40 + b, k), value);
          if (value !== expected[k]) begin
            fail($sformatf("bank %0d word %0d reads %08h in capture after the writes, expected %08h", b, k, value, expected[k]));
          end
        end
      end
    endtask

    // Shift the checkerboard through every chain. A stitched chain inverts at each stage, so its scan_out
    // alternates once flushed. At RTL and in the synthesized netlist the tails are tied off and scan_out stays 0.
    // The functional outputs must read 0 at every shift edge.
    task flush_chains(output bit chains);
      logic [15:0] previous;
      logic [15:0] sample;
      logic [15:0] seen;
      logic [15:0] stuck;
      int unheld_cycles;
      int first_unheld;
      string first_outputs;
      seen = '0;
      stuck = '0;
      previous = '0;
      unheld_cycles = 0;
      first_unheld = -1;
      first_outputs = "";
      for (int i = 0; i < FLUSH_CYCLES; i++) begin
        @(posedge pins.scan_clk);
        #1.0;
        sample = pins.scan_out;
        if ($isunknown(sample)) fail($sformatf("unknown scan_out %b in shift", sample));
        seen = seen | sample;
        if (i >= FLUSH_CYCLES - FLUSH_CHECKED) stuck = stuck | ~(sample ^ previous);
        previous = sample;

        // count cycles without the hold
        if (port_outputs() !== '0) begin
          if (unheld_cycles == 0) begin
            first_unheld = i;
            first_outputs = outputs_text(port_outputs());
          end
          unheld_cycles++;
        end
        pins.scan_in = (i % 2 == 0) ? 16'h5555 : 16'hAAAA;
      end
      chains = (seen != '0);
      if (chains && stuck != '0) fail($sformatf("scan_out bits %b do not alternate after the flush", stuck));
      if (unheld_cycles != 0) begin
        fail($sformatf("shift: outputs not held at 0 in %0d of %0d flush cycles, first in cycle %0d (%s)", unheld_cycles, FLUSH_CYCLES,
                       first_unheld, first_outputs));
      end
      if (chains) begin
        note($sformatf("shifted %0d cycles, every chain alternates at scan_out", FLUSH_CYCLES));
      end else begin
        note($sformatf("shifted %0d cycles, scan_out stayed 0 with no chains stitched", FLUSH_CYCLES));
      end
    endtask

    task run_scan();
      logic [31:0] arrival;
      logic [31:0] value;
      logic [31:0] status;
      held_outputs_t shown;
      real rpt_delay;
      real gnt_delay;
      int edges;
      bit chains;
      bring_up(32'h0090_0000);

      // Test the bypass before any LLID access since power-up. The pipeline's write data then still holds
      // its power-up value, the only way in which ones reach the reserved bits of an entry.
      note("capture: SRAM bypass");
      enter_scan();
      check_store_bypass();
      leave_scan();
      set_judging(1);
      note("func: the SRAMs kept their words");
      check_llid(46);
      check_llid(43);

      // SE stays 0 in func while scan_en is high and scan_clk runs
      note("func: scan_en high");
      pins.scan_clock_on = 1;
      pins.scan_en = 1;
      reg_read(LEAD, value);
      fab_step(20);
      if (pins.ahb_hrdata !== value) fail($sformatf("ahb_hrdata changed from %08h to %08h in func with scan_en high", value, pins.ahb_hrdata));
      if (pins.scan_out !== '0) fail($sformatf("scan_out %h in func", pins.scan_out));
      pins.scan_en = 0;
      pins.scan_clock_on = 0;
      core_step(4);

      // map words and aligned group edges in capture
      hold_grant(arrival);
      reg_read(map_address(0, int'(arrival[15:6]), int'(arrival[5])), value);
      if (value == '0) fail($sformatf("map word of the held grant at %08h reads 0 in func", arrival));
      note("capture: map bypass and aligned group clocks");
      enter_scan();
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < 8; w++) begin
          scan_read(map_address(c, int'(arrival[15:6]) + w, int'(arrival[5])), value);
          if (value !== '0) fail($sformatf("map channel %0d word %0d reads %08h in capture, expected the idle write data 0", c, int'(arrival[15:6]) + w, value));
        end
      end
      reset_edge_delays(rpt_delay, gnt_delay);
      check_group_delay("capture", 1, rpt_delay, 0);
      check_group_delay("capture", 2, gnt_delay, 0);

      note("shift: flush every chain");
      @(posedge pins.scan_clk);
      #0.5;
      if (pins.ahb_hreadyout !== 1'b1) fail("capture: ahb_hreadyout 0 from the idle slave before the flush");
      pins.scan_en = 1;
      flush_chains(chains);

      // Check the outputs in the last load cycle. Without chains the idle slave holds the status word that SE
      // loaded in shift.
      pins.scan_en = 0;
      wait (pins.scan_en_seen === 1'b0);
      #0.5;
      if ($isunknown(port_outputs())) fail($sformatf("shift: unknown outputs after the flush (%s)", outputs_text(port_outputs())));
      if (!chains && (pins.ahb_hreadyout !== 1'b1 || pins.ahb_hrdata[31:16] !== 16'h2DBA)) begin
        fail($sformatf("shift: ahb_hreadyout %b ahb_hrdata %08h in the last load cycle of the flush, expected 1 and the status word",
                       pins.ahb_hreadyout, pins.ahb_hrdata));
      end
      leave_scan();

      // Without chains the core keeps its function in shift, with every clock gate open and the group
      // clocks staggered. Because the outputs are held in shift, the stagger and SE are read at the ports after it.
      if (!chains) begin
        // hold a grant at the port
        bring_up(HOLD_TIME);
        set_judging(1);
        hold_grant_of(100, 0, 0, 10, 0, HOLD_TIMESTAMP, arrival);
        reg_read(FAB_STATUS, status);

        // Read the all-ones profile last, so that ahb_hrdata holds ones going into the hold check.
        write_profile(ONES_PROFILE, 16'hFFFF, 16'hFFFF, 0, 0);
        reg_read(profile_address(ONES_PROFILE, 0), value);
        if (value !== 32'hFFFF_FFFF) fail($sformatf("profile %0d rate word reads %08h, expected all ones", ONES_PROFILE, value));
        core_step(4);
        shown = port_outputs();

        note("shift: output hold");
        enter_scan();
        check_output_hold(shown, status);

        // pulse over the group 3 window
        note("shift: staggered group clocks");
        check_group_window(3);

        // The timeline takes this reset and clears its map again, and the core reports not ready until it is done.
        edges = 0;
        do begin
          scan_read(FAB_STATUS, value);
          edges++;
        end while (value[0] === 1'b1 && edges < 8);
        if (value[0] === 1'b1) begin
          fail("shift: the timeline did not take core_rst_n low over the group 3 edge window, the core stayed ready");
        end

        // wait for the core to clear its memories
        edges = 0;
        do begin
          scan_read(FAB_STATUS, value);
          edges++;
        end while (value[0] !== 1'b1 && edges < 200);
        if (value[0] !== 1'b1) fail("core never became ready after the reset in scan_mode");

        // pulse over the group 2 window
        check_group_window(2);

        // SE is retimed on the falling edge of the group 3 test clock, 0.6 to 0.9 ns after that of scan_clk
        note("shift: scan enable retiming");
        se_load_edges(0, 0.5, edges);
        if (edges != 1) fail($sformatf("scan_en raised early in the cycle opened the clock gates after %0d edges, expected 1", edges));
        se_load_edges(1, HOLD_SE_EARLY_NS, edges);
        if (edges != 1) begin
          fail($sformatf("scan_en raised %0.3f ns after the fall of scan_clk opened the clock gates after %0d edges, expected 1 (group 3 falls 0.6 to 0.9 ns after scan_clk)",
                         HOLD_SE_EARLY_NS, edges));
        end
        se_load_edges(1, HOLD_SE_LATE_NS, edges);
        if (edges != 2) begin
          fail($sformatf("scan_en raised %0.3f ns after the fall of scan_clk opened the clock gates after %0d edges, expected 2 (group 3 falls 0.6 to 0.9 ns after scan_clk)",
                         HOLD_SE_LATE_NS, edges));
        end
        leave_scan();

        // Hold a bonded, assured grant with the inverted LLID, time and timestamp bits, and pulse over the group 1
        // window. Group 1 takes this reset, which starts the quiet period again.
        bring_up(~HOLD_TIME & 32'hFFFF_0000);
        set_judging(1);
        hold_grant_of(11'h7FF ^ 100, 5, HOLD_RTT, 20'hFFFF5, 20'hFFFFF, ~HOLD_TIMESTAMP, arrival);
        enter_scan();
        check_group_window(1);
        leave_scan();
        note($sformatf("shift: hold checked against ones on %0d of %0d output bits (gnt_data %0d of 128, ahb_hrdata %0d of 32)",
                       $countones(hold_ones), $bits(hold_ones), $countones(hold_ones.gnt_data), $countones(hold_ones.ahb_hrdata)));
      end

      // Judge the outputs again once the reset has acted, because a flush leaves the flops as shifted.
      note("func after scan_mode");
      set_ready_mode(READY_ON);
      bring_up(32'h00B0_0000);
      set_judging(1);
      write_profile(5, 0, 0, 20'hFFFFF, 0);
      setup_llid(100, 0, 5, 0);
      set_credits(100, 100000, 0, 0);
      send_bytes(100, 500, pins.mpcp_time);
      wait_idle("scan");
      check_counters("scan");
    endtask

    // ------------------------------------------------------------------
    // random: mixed traffic at the real time rate, configuration alongside

    task counter_bounds();
      logic [31:0] value;
      int unsigned low [3];
      int unsigned high [3];
      logic [15:0] address [3];
      address = '{CNT_REPORTS, CNT_DROPPED, CNT_NOREQ};
      low = '{model.reports, model.dropped, model.noreqs};
      core_step(10);
      for (int k = 0; k < 3; k++) begin
        reg_read(address[k], value);
        high = '{model.reports, model.dropped, model.noreqs};
        if (value < low[k] || value > high[k]) begin
          fail($sformatf("counter %04h reads %0d during traffic, expected %0d to %0d", address[k], value, low[k], high[k]));
        end
      end
      reg_expect(CNT_NOFIT, 32'd0, 32'hFFFF_FFFF, "CNT_NOFIT during traffic");
    endtask

    task run_random();
      bit reports_done;
      int count;
      bring_up(32'h1234_5000);
      for (int p = 0; p < 8; p++) begin
        write_profile(p, $urandom_range(2000), (p == 7) ? 0 : $urandom_range(8000), (p == 6) ? 0 : $urandom_range(6000, 100), $urandom_range(20));
      end
      for (int l = 0; l < 64; l++) begin
        setup_llid(l, ($urandom_range(9) == 0) ? $urandom_range(7, 6) : $urandom_range(5), $urandom_range(7),
                   $urandom_range(2047), $urandom_range(8), $urandom_range(8), $urandom_range(30));
        if ($urandom_range(9) == 0) reg_write(llid_address(l, 0), model.entry_word(l, 0) & ~32'h1);
      end
      set_exact_mode(0);
      set_time_fraction(0.0);
      set_time_mode(TIME_REAL);
      set_ready_mode(READY_RANDOM);
      set_ready_percent(85);
      reports_done = 0;
      fork
        begin
          for (int i = 0; i < 1000; i++) begin
            if (i == 500) begin
              while (count < 32) core_step();
            end
            send_bytes((i < 500) ? $urandom_range(63) : $urandom_range(95, 64), $urandom_range(600), random_time(), $urandom_range(10));
            while (report_queue.size() > 4) core_step();
          end
          while (report_queue.size() != 0) core_step();
          reports_done = 1;
        end
        begin
          count = 0;
          while (!reports_done) begin
            case ($urandom_range(4))
              0: counter_bounds();
              1: reg_expect(FAB_STATUS, 32'h2DBA_0001, 32'hFFFF_0003, "FAB_STATUS during traffic");
              2: reg_expect(STATUS, 32'h1, 32'h3, "STATUS during traffic");
              3: if (count < 32) begin
                setup_llid(64 + count, $urandom_range(5), $urandom_range(7), $urandom_range(2047), $urandom_range(8), $urandom_range(8), $urandom_range(30));
                count++;
              end
              default: reg_write(profile_address(8 + $urandom_range(23), $urandom_range(1)), $urandom);
            endcase
          end
        end
      join
      wait_idle("random");
      check_counters("random");
      for (int l = 0; l < 96; l++) check_llid(l);
    endtask

    // ------------------------------------------------------------------
    // credits: accrual, limits, sizing, no fit and refund, disabled LLIDs

    task one_report(input int llid, input int unsigned bytes, input logic [31:0] timestamp, input string what);
      send_bytes(llid, bytes, timestamp);
      wait_idle(what);
      check_llid(llid, 4);
    endtask

    task run_credits();
      int sizes [16];
      int llid;
      logic [23:0] last;
      sizes = '{1, 222, 223, 224, 446, 447, 1823, 1824, 1825, 3648, 3649, 14000, 14001, 20000, 115000, 400000};
      bring_up(32'h0080_0000);
      set_exact_mode(1);
      write_profile(1, 300, 600, 5000, 3);
      write_profile(2, 16'hFFFF, 16'hFFFF, 20'hFFFFF, 0);
      write_profile(3, 0, 0, 20'hFFFFF, 0);
      write_profile(4, 256, 256, 0, 0);
      write_profile(5, 1, 3, 700, 1);

      // accrual from elapsed time: none, small, saturated, older timestamp, 24-bit wrap
      note("accrual");
      setup_llid(10, 0, 1, 0);
      one_report(10, 100, 32'h0000_0000, "no elapsed time");
      one_report(10, 100, 32'h0000_0064, "100 TQ");
      one_report(10, 100, 32'h0000_0064, "same timestamp");
      one_report(10, 4000, 32'h0003_0000, "saturated elapsed time");
      one_report(10, 4000, 32'h0002_0000, "older timestamp");
      one_report(10, 4000, 32'h0082_0000, "half the 24-bit range");
      one_report(10, 4000, 32'h0081_FFFF, "one TQ older");
      set_credits(10, 0, 0, 24'hFFFFF0);
      one_report(10, 50, 32'h0100_0010, "24-bit wrap");
      one_report(10, 9000, 32'h0100_4010, "capped at the maximum grant");
      one_report(10, 3, 32'hFFFF_5010, "small request");

      // saturation of both credits
      note("saturation");
      setup_llid(11, 1, 2, 0);
      one_report(11, 1, 32'h0000_FFFF, "saturated credits");
      one_report(11, 20'hFFFFF, 32'h0001_FFFE, "large request");
      one_report(11, 4 * 20'hFFFFF, 32'h0002_FFFD, "four full queues");

      // assured boundary
      note("assured boundary");
      setup_llid(12, 2, 3, 0);
      set_credits(12, 5000, 1000, 0);
      one_report(12, 1000, 0, "assured equal to the grant");
      one_report(12, 1, 0, "no assured credit left");
      set_credits(12, 5000, 999, 0);
      one_report(12, 1000, 0, "assured one byte short");
      set_credits(12, 700, 20'hFFFFF, 0);
      one_report(12, 1000, 0, "peak credit limits");

      // zero requests
      note("zero grants");
      setup_llid(13, 3, 4, 0);
      one_report(13, 0, 32'h0000_1000, "empty report");
      one_report(13, 500, 32'h0000_2000, "maximum grant of zero");
      setup_llid(14, 4, 3, 0);
      one_report(14, 500, 0, "no credit");
      one_report(14, 0, 0, "empty report without credit");

      // sizing at codeword and clipping limits, every mode
      note("sizing");
      for (int m = 0; m < 6; m++) begin
        setup_llid(40 + m, m, 3, 11 * m, m, 2 * m, 3 * m);
        set_credits(40 + m, 20'hFFFFF, 20'h40000, 0);
        for (int k = 0; k < 16; k++) begin
          send_bytes(40 + m, sizes[k], 0);
          wait_idle("sizing");
        end
        set_credits(40 + m, 20'hFFFFF, 20'h40000, 0);
      end
      check_status("sizing");
      reg_write(CTRL, 32'h101);
      check_status("clipped cleared");

      // overhead that lands on 448 exactly, and one over
      setup_llid(50, 0, 5, 0, 255, 100, 79);
      set_credits(50, 20'hFFFFF, 0, 0);
      send_bytes(50, 100, 0);
      wait_idle("448 exactly");
      check_status("448 exactly");
      setup_llid(50, 0, 5, 0, 255, 100, 80);
      send_bytes(50, 100, 0);
      wait_idle("449 clipped");
      check_status("449 clipped");
      setup_llid(50, 5, 5, 0, 255, 255, 4095);
      send_bytes(50, 100, 0);
      wait_idle("largest overhead");
      reg_write(CTRL, 32'h101);

      // no fit: refund of peak, and of assured when the grant was assured
      note("no fit and refund");
      setup_llid(60, 0, 3, 0);
      set_credits(60, 100000, 50000, 0);
      setup_llid(61, 5, 3, 0);
      set_credits(61, 100000, 10, 0);
      reg_write(LEAD, 32'hFFFF);
      one_report(60, 20000, 0, "assured, no fit");
      one_report(61, 20000, 0, "not assured, no fit");
      set_lead(2048);
      reg_write(HORIZON_GUARD, 32'hFFFF);
      one_report(60, 2000, 0, "guard over the whole map");
      reg_write(HORIZON_GUARD, 64);
      one_report(60, 2000, 0, "fit again");

      // disabled LLIDs: dropped, entry unchanged
      note("disabled LLIDs");
      setup_llid(70, 0, 3, 0);
      set_credits(70, 1000, 1000, 5);
      reg_write(llid_address(70, 0), llid_word0(0, 3, 0, 0));
      one_report(70, 100, 100, "enable clear");
      reg_write(llid_address(70, 0), llid_word0(6, 3, 0, 1));
      one_report(70, 100, 100, "mode 6");
      reg_write(llid_address(70, 0), llid_word0(7, 3, 0, 1));
      one_report(70, 100, 100, "mode 7");
      one_report(71, 100, 100, "never configured");
      check_counters("credits");
    endtask

    // ------------------------------------------------------------------
    // rules that hold in every run

    // Only modes 3 and 4 search channel 1, and one LDPC codeword at 50 bytes per TQ already takes 44 TQ.
    // No legal input therefore makes a channel-1 lane look for a run that starts above bit 20 of its word,
    // and the run-extension mask bits of those starts never act on channel 1.
    localparam int CHANNEL_ONE_SHORTEST = 44;

    function void check_channel_one(input report_t report);
      llid_entry_t state;
      grant_t fields;
      int unsigned length;
      bit clip;
      bit is_dropped;
      state = model.entry[report.llid];
      if (state.mode != MODE_50G_CH1 && state.mode != MODE_50G_EITHER) return;
      if (!model.intake(report, state, fields, length, clip, is_dropped)) return;
      if (length < CHANNEL_ONE_SHORTEST) begin
        fail($sformatf("llid %0d searches channel 1 for %0d TQ, below %0d", report.llid, length, CHANNEL_ONE_SHORTEST));
      end
    endfunction

    task rule_monitor();
      forever begin
        @(posedge pins.core_clk);
        if (!(core_judged && judging) || reset_edges != 0) continue;
        if (pins.scan_mode === 1'b0 && pins.scan_out !== '0) fail($sformatf("scan_out %h in func", pins.scan_out));
        if (pins.rpt_valid === 1'b1 && pins.rpt_ready === 1'b1) check_channel_one(report_t'(pins.rpt_data));
        if (pins.gnt_valid === 1'b1 && pins.gnt_ready === 1'b1 && pins.gnt_data[12:11] == 2'b10
            && pins.gnt_data[63:48] < 16'(CHANNEL_ONE_SHORTEST)) begin
          fail($sformatf("channel 1 grant of %0d TQ, below %0d", pins.gnt_data[63:48], CHANNEL_ONE_SHORTEST));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // watchdog and verdict

    // the limit is read again every microsecond, so each run can set its own
    task watchdog();
      forever begin
        #1000;
        if ($realtime > real'(watchdog_ns)) begin
          $display("[%0t] ERROR %s: watchdog expired", $time, test_name);
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    task finish_run();
      core_step(20);
      $display("[%0t] %s: %0d reports accepted, %0d grants checked, %0d bench errors, %0d model errors", $time,
               test_name, accept_count, model.checked, bench_errors, model.errors);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    task run();
      int seed;
      fork
        core_monitor();
        core_driver();
        fab_monitor();
        ahb_server();
        watchdog();
        rule_monitor();
      join_none
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      if ($test$plusargs("verbose")) model.verbose = 1;
      if ($test$plusargs("trace_ahb")) trace_ahb = 1;
      ahb_idle();
      core_step(2);
      $display("[%0t] %s: core clock %0.3f ns", $time, test_name, core_period_ns);
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "sweep": run_sweep();
        "channels": run_channels();
        "backpressure": run_backpressure();
        "config": run_config();
        "horizon": run_horizon();
        "resets": run_resets();
        "shift": run_shift();
        "scan": run_scan();
        "random": run_random();
        "credits": run_credits();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
