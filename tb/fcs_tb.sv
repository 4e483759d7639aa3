// FCS top-level testbench

`timescale 1ns/1ps

module fcs_tb;
  import fcs_tb_pkg::*;

  // Clocks and resets
  real clk_period_ns = 1.176;
  real cfg_period_ns = 10.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Ports
  logic ftl_valid = 1'b0;
  logic ftl_ready;
  logic [127:0] ftl_data = '0;
  logic ftl_throttle;
  logic iss_valid;
  logic iss_ready = 1'b0;
  logic [95:0] iss_data;
  logic [15:0] iss_credit = '0;
  logic ptr_valid;
  logic ptr_ready = 1'b0;
  logic [63:0] ptr_data;
  logic ptr_last;
  logic ptr_pad;
  logic [6:0] ptr_die;
  logic sts_valid = 1'b0;
  logic [31:0] sts_data = '0;
  logic tick_us = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fcs dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ftl_valid(ftl_valid),
    .ftl_ready(ftl_ready),
    .ftl_data(ftl_data),
    .ftl_throttle(ftl_throttle),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_data(iss_data),
    .iss_credit(iss_credit),
    .ptr_valid(ptr_valid),
    .ptr_ready(ptr_ready),
    .ptr_data(ptr_data),
    .ptr_last(ptr_last),
    .ptr_pad(ptr_pad),
    .ptr_die(ptr_die),
    .sts_valid(sts_valid),
    .sts_data(sts_data),
    .tick_us(tick_us),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int cycle = 0;
  int tb_us = 0;
  int tick_cycle = 0;
  int watchdog_cycles = 60000;
  bit failed = 1'b0;
  bit trace = 1'b0;
  logic ftl_ready_seen = 1'b0;
  bit judge = 1'b0;
  int reset_low_cycles = 0;
  int reset_release_cycle = -1;
  int ftl_ready_rise_cycle = -1;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;
  longint serial = 1;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (!failed) $display("[cycle %0d, %0d us] %s", cycle, tb_us, message);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [63:0] random_long();
    return {random_word(), random_word()};
  endfunction

  // Shadow of the writable registers
  int write_deadline = RESET_WRITE_DEADLINE;
  int program_age = RESET_PROGRAM_AGE;
  int read_starve = RESET_READ_STARVE;
  int read_suspend = RESET_READ_SUSPEND;
  int store_watermark = RESET_STORE_WATERMARK;
  logic [31:0] pad_pointer_lo = '0;
  logic [31:0] pad_pointer_hi = '0;

  function automatic void shadow_reset();
    write_deadline = RESET_WRITE_DEADLINE;
    program_age = RESET_PROGRAM_AGE;
    read_starve = RESET_READ_STARVE;
    read_suspend = RESET_READ_SUSPEND;
    store_watermark = RESET_STORE_WATERMARK;
    pad_pointer_lo = '0;
    pad_pointer_hi = '0;
  endfunction

  function automatic void shadow_write(logic [7:0] address, logic [31:0] data);
    case (address)
      REG_WRITE_DEADLINE: write_deadline = int'(data[15:0]);
      REG_PROGRAM_AGE: program_age = int'(data[15:0]);
      REG_READ_STARVE: read_starve = int'(data[5:0]);
      REG_READ_SUSPEND: read_suspend = int'(data[5:0]);
      REG_STORE_WATERMARK: store_watermark = int'(data[11:0]);
      REG_PAD_POINTER_LO: pad_pointer_lo = data;
      REG_PAD_POINTER_HI: pad_pointer_hi = data;
      default: ;
    endcase
  endfunction

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // Values for the next cycle, driven on the falling edge
  logic rst_n_next = 1'b0;
  logic ftl_valid_next = 1'b0;
  logic [127:0] ftl_data_next = '0;
  logic iss_ready_next = 1'b0;
  logic ptr_ready_next = 1'b0;
  logic [15:0] iss_credit_next = '0;
  logic sts_valid_next = 1'b0;
  logic [31:0] sts_data_next = '0;
  logic sts_injected_next = 1'b0;
  logic sts_injected = 1'b0;
  logic tick_next = 1'b0;

  // FTL driver
  logic [135:0] ftl_queue[$];
  bit ftl_obey_throttle = 1'b0;
  bit ftl_offering = 1'b0;
  logic [127:0] ftl_offer_data = '0;
  int ftl_offer_cycle = 0;
  bit ftl_staged = 1'b0;
  logic [127:0] ftl_staged_data = '0;
  int ftl_wait = 0;
  int read_accept_wait_limit = -1;
  int write_accept_wait_limit = -1;
  int throttle_high_cycles = 0;
  bit throttle_must_stay_low = 1'b0;

  // Scoreboards
  read_record_t read_queue[DIES][$];
  write_record_t write_queue[DIES][$];
  burst_record_t burst_queue[$];
  logic [65:0] beat_queue[$];
  int beat_cycle[$];
  int beat_index = 0;
  int latency_limit = 0;
  int latency_max = 0;
  int latency_count = 0;
  bit latency_measure = 1'b0;
  int issue_cycle_of[logic [63:0]];
  int accept_cycle_of[logic [63:0]];

  // Tallies since the last core reset
  int reads_accepted = 0;
  int writes_accepted = 0;
  int reads_issued = 0;
  int programs_issued = 0;
  int padded_programs = 0;
  int suspends_issued = 0;
  int resumes_issued = 0;
  int injected_errors = 0;
  int beats_transferred = 0;

  // Issue and pointer port state
  bit iss_stalled = 1'b0;
  logic [95:0] iss_held_data = '0;
  bit ptr_stalled = 1'b0;
  logic [72:0] ptr_held_value = '0;

  // Command log for ordering checks
  bit log_enable = 1'b0;
  logic [95:0] log_command[$];
  int log_cycle[$];

  // Sequencer model
  logic [95:0] seq_buffer[CHANNELS][$];
  bit seq_hold[CHANNELS];
  int release_count[CHANNELS];

  // Commands kept at the front of a buffer, and credits returned only after the read has ended
  int keep_front[CHANNELS];
  bit late_credit[CHANNELS];
  int credit_wait[CHANNELS];

  // Credits kept back by a sequencer that runs its commands, returned on request
  bit bank_credit[CHANNELS];
  int banked[CHANNELS];
  int bank_release[CHANNELS];
  int take_percent = 60;
  int iss_ready_percent = 100;
  int ptr_ready_percent = 100;
  logic [15:0] credit_inject = '0;
  logic [15:0] credit_until_ready = '0;
  logic [32:0] event_queue[$];
  int read_min = 20;
  int read_max = 60;
  int program_min = 300;
  int program_max = 1200;
  int tick_period = TICK_SPACING;
  int tick_count = 0;
  int tick_burst = 0;
  int burst_tick_cycle = -1;
  bit reset_noise = 1'b0;

  die_view_t view[DIES];
  program_phase_t phase[DIES];
  int suspend_count[DIES];
  int read_timer[DIES];
  logic [63:0] read_in_progress[DIES];
  int program_timer[DIES];
  int start_timer[DIES];
  int ack_timer[DIES];
  bit program_taken[DIES];
  bit burst_done[DIES];
  int read_time_fixed[DIES];
  int program_time_fixed[DIES];
  int start_delay_fixed[DIES];
  bit end_on_suspend[DIES];
  int program_issue_cycle[DIES];
  int program_issue_us[DIES];
  int program_issue_offset[DIES];
  int last_program_count[DIES];
  int started_cycle[DIES];
  int done_cycle[DIES];
  int ack0_count[DIES];
  int ack1_total[DIES];
  int idle_since[DIES];
  bit read_owed[DIES];
  int owed_reads_served = 0;
  int read_done_cycle_of[logic [63:0]];

  // SUSPEND held at the port until the program has ended
  int late_die = -1;
  int late_state = 0;
  int late_done_seen = -1;

  // Flags read by forked processes
  bit background = 1'b0;
  bit cfg_background_done = 1'b0;
  logic [31:0] cfg_background_value = '0;

  // Model case data
  logic [135:0] case_desc[0:8191];
  logic [39:0] case_config[0:63];
  logic [63:0] case_programs[0:255];
  logic [65:0] case_beats[0:4095];
  logic [39:0] case_counts[0:63];
  logic [31:0] case_events[0:63];
  logic [107:0] case_vectors[0:511];
  bit model_loaded = 1'b0;
  int model_queue[DIES][$];

  // Model reset on core reset
  function automatic void clear_model();
    for (int die = 0; die < DIES; die++) begin
      read_queue[die].delete();
      write_queue[die].delete();
      model_queue[die].delete();
      view[die] = VIEW_IDLE;
      idle_since[die] = cycle;
      read_owed[die] = 1'b0;
      phase[die] = PHASE_NONE;
      suspend_count[die] = 0;
      read_timer[die] = 0;
      program_timer[die] = 0;
      start_timer[die] = 0;
      ack_timer[die] = 0;
      program_taken[die] = 1'b0;
      burst_done[die] = 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      seq_buffer[channel].delete();
      release_count[channel] = 0;
      seq_hold[channel] = 1'b0;
      keep_front[channel] = 0;
      late_credit[channel] = 1'b0;
      credit_wait[channel] = 0;
      bank_credit[channel] = 1'b0;
      banked[channel] = 0;
      bank_release[channel] = 0;
    end
    burst_queue.delete();
    beat_queue.delete();
    event_queue.delete();
    beat_index = 0;
    model_loaded = 1'b0;
    iss_stalled = 1'b0;
    ptr_stalled = 1'b0;
    ftl_offering = 1'b0;
    ftl_staged = 1'b0;
    ftl_wait = 0;
    late_die = -1;
    late_state = 0;
    reads_accepted = 0;
    writes_accepted = 0;
    reads_issued = 0;
    programs_issued = 0;
    padded_programs = 0;
    suspends_issued = 0;
    resumes_issued = 0;
    injected_errors = 0;
    tb_us = 0;
    tick_count = 0;
    shadow_reset();
  endfunction

  function automatic int pending_reads_in_channel(int channel);
    int total = 0;
    for (int die = channel * DIES_PER_CHANNEL; die < (channel + 1) * DIES_PER_CHANNEL; die++)
      total += read_queue[die].size();
    return total;
  endfunction

  // Intake
  function automatic void accept_descriptor(logic [127:0] descriptor);
    int die = int'(descriptor[126:120]);
    if (trace) $display("[cycle %0d] accept %s die %0d data %h", cycle, descriptor[127] ? "write" : "read", die, descriptor[63:0]);
    if (descriptor[127]) begin
      write_record_t record;
      record.pointer = descriptor[63:0];
      record.page = descriptor[87:64];
      record.accept_cycle = cycle;
      record.accept_us = tb_us;
      write_queue[die].push_back(record);
      writes_accepted++;
      if (write_accept_wait_limit >= 0 && cycle - ftl_offer_cycle > write_accept_wait_limit)
        fail($sformatf("write to die %0d waited %0d cycles at the intake (limit %0d)",
                       die, cycle - ftl_offer_cycle, write_accept_wait_limit));
    end else begin
      read_record_t record;
      record.payload = descriptor[63:0];
      record.accept_cycle = cycle;
      record.accept_us = tb_us;
      record.seen_cycle = -1;
      read_queue[die].push_back(record);
      accept_cycle_of[descriptor[63:0]] = cycle;
      reads_accepted++;
      if (read_accept_wait_limit >= 0 && cycle - ftl_offer_cycle > read_accept_wait_limit)
        fail($sformatf("read to die %0d waited %0d cycles at the intake (limit %0d)",
                       die, cycle - ftl_offer_cycle, read_accept_wait_limit));
    end
  endfunction

  // Die command protocol
  function automatic void view_command(logic [2:0] opcode, int die);
    die_view_t state = view[die];
    if (read_owed[die]) begin
      if (opcode != CMD_READ) fail($sformatf("%s to die %0d, which is owed a read after SUSPEND_ACK 0", command_name(opcode), die));
      read_owed[die] = 1'b0;
      owed_reads_served++;
    end
    case (opcode)
      CMD_READ: begin
        if (state == VIEW_IDLE || state == VIEW_DONE_IDLE) view[die] = VIEW_READING;
        else if (state == VIEW_SUSPENDED) view[die] = VIEW_SUSPEND_READING;
        else fail($sformatf("READ to die %0d in state %s", die, view_name(state)));
      end
      CMD_PROGRAM: begin
        if (state == VIEW_IDLE || state == VIEW_DONE_IDLE) begin
          view[die] = VIEW_PROGRAM_ISSUED;
          suspend_count[die] = 0;
        end else begin
          fail($sformatf("PROGRAM to die %0d in state %s", die, view_name(state)));
        end
      end
      CMD_SUSPEND: begin
        if (state == VIEW_PROGRAMMING) begin
          if (suspend_count[die] >= MAX_SUSPENDS)
            fail($sformatf("fifth SUSPEND of one program to die %0d", die));
          view[die] = VIEW_SUSPENDING;
        end else if (state == VIEW_DONE_IDLE) begin
          view[die] = VIEW_LATE_SUSPEND;
        end else if (state == VIEW_PROGRAM_ISSUED) begin
          fail($sformatf("SUSPEND to die %0d before PROGRAM_STARTED", die));
        end else begin
          fail($sformatf("SUSPEND to die %0d in state %s", die, view_name(state)));
        end
      end
      CMD_RESUME: begin
        if (state == VIEW_RESUMING) view[die] = VIEW_PROGRAMMING;
        else fail($sformatf("RESUME to die %0d in state %s", die, view_name(state)));
      end
      default: fail($sformatf("unknown command opcode %0d", opcode));
    endcase
  endfunction

  function automatic void view_event(logic [31:0] event_word);
    int die = int'(event_word[22:16]);
    die_view_t state = view[die];
    case (event_word[31:28])
      EV_READ_DONE: begin
        if (state == VIEW_READING) begin
          view[die] = VIEW_IDLE;
          idle_since[die] = cycle;
        end else if (state == VIEW_SUSPEND_READING) view[die] = VIEW_RESUMING;
        else fail($sformatf("testbench sent READ_DONE for die %0d in state %s", die, view_name(state)));
      end
      EV_PROGRAM_STARTED: begin
        if (state == VIEW_PROGRAM_ISSUED) view[die] = VIEW_PROGRAMMING;
        else fail($sformatf("testbench sent PROGRAM_STARTED for die %0d in state %s", die, view_name(state)));
        started_cycle[die] = cycle;
      end
      EV_PROGRAM_DONE: begin
        if (state == VIEW_PROGRAMMING) begin
          view[die] = VIEW_DONE_IDLE;
          idle_since[die] = cycle;
        end else if (state == VIEW_SUSPENDING) view[die] = VIEW_ENDING;
        else fail($sformatf("testbench sent PROGRAM_DONE for die %0d in state %s", die, view_name(state)));
        done_cycle[die] = cycle;
      end
      EV_SUSPEND_ACK: begin
        if (event_word[0] && state == VIEW_SUSPENDING) begin
          view[die] = VIEW_SUSPENDED;
          suspend_count[die]++;
          ack1_total[die]++;
        end else if (!event_word[0] && (state == VIEW_ENDING || state == VIEW_LATE_SUSPEND)) begin
          view[die] = VIEW_IDLE;
          idle_since[die] = cycle;
          read_owed[die] = read_queue[die].size() != 0;
          ack0_count[die]++;
        end else begin
          fail($sformatf("testbench sent SUSPEND_ACK %0d for die %0d in state %s",
                         event_word[0], die, view_name(state)));
        end
      end
      default: fail("testbench sent an unknown event");
    endcase
  endfunction

  // Read scoreboard
  function automatic void check_read(int die, logic [63:0] payload);
    read_record_t head;
    int latency;
    if (read_queue[die].size() == 0) begin
      fail($sformatf("READ to die %0d payload %h with no accepted read pending", die, payload));
      return;
    end
    head = read_queue[die][0];
    if (head.payload != payload) begin
      for (int index = 1; index < read_queue[die].size(); index++)
        if (read_queue[die][index].payload == payload)
          fail($sformatf("READ to die %0d out of acceptance order: payload %h issued before %h",
                         die, payload, head.payload));
      fail($sformatf("READ to die %0d with payload %h, expected %h", die, payload, head.payload));
      return;
    end
    if (head.seen_cycle < 0) head.seen_cycle = cycle;
    latency = head.seen_cycle - head.accept_cycle;
    if (latency_measure) begin
      latency_count++;
      if (latency > latency_max) latency_max = latency;
    end
    if (latency_limit > 0 && latency > latency_limit)
      fail($sformatf("read to die %0d reached the issue port %0d cycles after acceptance (limit %0d)",
                     die, latency, latency_limit));
    void'(read_queue[die].pop_front());
    issue_cycle_of[payload] = cycle;
    reads_issued++;
  endfunction

  // Program scoreboard
  function automatic void check_program(int die, int count, bit padded, logic [23:0] page);
    burst_record_t burst;
    logic [63:0] pad_pointer = {pad_pointer_hi, pad_pointer_lo};
    if (write_queue[die].size() < count) begin
      fail($sformatf("PROGRAM of %0d pointers to die %0d with %0d accepted writes pending",
                     count, die, write_queue[die].size()));
      return;
    end
    if (page != write_queue[die][0].page)
      fail($sformatf("PROGRAM to die %0d with page %h, first write of the unit carried %h",
                     die, page, write_queue[die][0].page));
    if (padded && tb_us - write_queue[die][0].accept_us < write_deadline - 1)
      fail($sformatf("padded PROGRAM to die %0d at %0d us for a unit opened at %0d us, deadline %0d us",
                     die, tb_us, write_queue[die][0].accept_us, write_deadline));
    burst.die = 7'(die);
    burst.count = 5'(count);
    burst.issue_cycle = cycle;
    burst.model_index = -1;
    if (model_loaded) begin
      if (model_queue[die].size() == 0) begin
        fail($sformatf("PROGRAM to die %0d that the model does not expect", die));
        return;
      end
      burst.model_index = model_queue[die].pop_front();
      if (case_programs[burst.model_index] != {1'b0, 7'(die), 3'b0, 5'(count), 7'b0, padded, 16'b0, page})
        fail($sformatf("PROGRAM to die %0d count %0d padded %0d page %h, model expects %h",
                       die, count, padded, page, case_programs[burst.model_index]));
    end
    for (int slot = 0; slot < UNIT_SLOTS; slot++) begin
      logic [65:0] beat;
      if (slot < count) beat = {slot == UNIT_SLOTS - 1, 1'b0, write_queue[die][slot].pointer};
      else beat = {slot == UNIT_SLOTS - 1, 1'b1, pad_pointer};
      if (burst.model_index >= 0 && case_beats[1 + (burst.model_index - 1) * UNIT_SLOTS + slot] != beat)
        fail($sformatf("beat %0d of the PROGRAM to die %0d is %h in the bench, %h in the model",
                       slot, die, beat, case_beats[1 + (burst.model_index - 1) * UNIT_SLOTS + slot]));
      beat_queue.push_back(beat);
    end
    for (int slot = 0; slot < count; slot++) void'(write_queue[die].pop_front());
    burst_queue.push_back(burst);
    programs_issued++;
    if (padded) padded_programs++;
    program_issue_cycle[die] = cycle;
    program_issue_us[die] = tb_us;
    program_issue_offset[die] = cycle - tick_cycle;
    last_program_count[die] = count;
    burst_done[die] = 1'b0;
    program_taken[die] = 1'b0;
  endfunction

  // Issue port transfer
  function automatic void on_command(logic [95:0] command);
    logic [2:0] opcode = command[95:93];
    int die = int'(command[92:86]);
    int channel = die / DIES_PER_CHANNEL;
    int count = int'(command[84:80]);
    bit padded = command[85];
    if (trace) $display("[cycle %0d, tick +%0d] issue %s die %0d: %h", cycle, cycle - tick_cycle, command_name(opcode), die, command);
    if (log_enable) begin
      log_command.push_back(command);
      log_cycle.push_back(cycle);
    end

    // Check the format
    case (opcode)
      CMD_READ: if (command[85:64] != '0) fail($sformatf("READ with nonzero bits [85:64]: %h", command));
      CMD_PROGRAM: begin
        if (command[79:24] != '0) fail($sformatf("PROGRAM with nonzero bits [79:24]: %h", command));
        if (count < 1 || count > UNIT_SLOTS) fail($sformatf("PROGRAM with pointer count %0d", count));
        if (padded != (count < UNIT_SLOTS)) fail($sformatf("PROGRAM count %0d with padded flag %0d", count, padded));
      end
      CMD_SUSPEND, CMD_RESUME: if (command[85:0] != '0) fail($sformatf("%s with nonzero bits [85:0]: %h", command_name(opcode), command));
      default: fail($sformatf("command with opcode %0d: %h", opcode, command));
    endcase

    // Check the credit
    if (seq_buffer[channel].size() + banked[channel] >= CREDITS)
      fail($sformatf("%s to channel %0d with no credit: its sequencer buffer holds %0d commands and %0d credits are kept",
                     command_name(opcode), channel, seq_buffer[channel].size(), banked[channel]));
    seq_buffer[channel].push_back(command);

    view_command(opcode, die);
    case (opcode)
      CMD_READ: check_read(die, command[63:0]);
      CMD_PROGRAM: check_program(die, count, padded, command[23:0]);
      CMD_SUSPEND: begin
        int needed = (read_suspend > read_starve) ? read_suspend : read_starve;
        suspends_issued++;
        if (read_queue[die].size() == 0)
          fail($sformatf("SUSPEND to die %0d with no read pending", die));
        else if (tb_us - read_queue[die][0].accept_us < needed)
          fail($sformatf("SUSPEND to die %0d for a read aged %0d us, READ_STARVE %0d, READ_SUSPEND %0d",
                         die, tb_us - read_queue[die][0].accept_us, read_starve, read_suspend));
        if (end_on_suspend[die] && phase[die] == PHASE_RUNNING) begin
          program_timer[die] = 1;
          end_on_suspend[die] = 1'b0;
        end
      end
      CMD_RESUME: resumes_issued++;
      default: ;
    endcase
  endfunction

  // Pointer port transfer
  function automatic void on_beat();
    burst_record_t burst;
    logic [65:0] expected;
    if (burst_queue.size() == 0) begin
      fail($sformatf("pointer beat %h with no PROGRAM outstanding", ptr_data));
      return;
    end
    burst = burst_queue[0];
    expected = beat_queue.pop_front();
    if (beat_index == 0 && cycle <= burst.issue_cycle)
      fail($sformatf("burst of die %0d started in the cycle of its PROGRAM", burst.die));
    if (ptr_data != expected[63:0] || ptr_pad != expected[64] || ptr_last != expected[65] || ptr_die != burst.die)
      fail($sformatf("beat %0d of die %0d: data %h pad %0d last %0d die %0d, expected data %h pad %0d last %0d die %0d",
                     beat_index, burst.die, ptr_data, ptr_pad, ptr_last, ptr_die,
                     expected[63:0], expected[64], expected[65], burst.die));
    beats_transferred++;
    beat_cycle.push_back(cycle);
    if (trace) $display("[cycle %0d] beat %0d die %0d: %h pad %0d last %0d", cycle, beat_index, burst.die, ptr_data, ptr_pad, ptr_last);
    beat_index++;
    if (beat_index == UNIT_SLOTS) begin
      beat_index = 0;
      void'(burst_queue.pop_front());
      burst_done[burst.die] = 1'b1;
    end
  endfunction

  // Sequencer events
  function automatic void push_event(logic [3:0] code, int die, logic suspended);
    event_queue.push_back({1'b0, status_event(code, 7'(die), suspended)});
  endfunction

  function automatic void inject_event(logic [31:0] event_word);
    event_queue.push_back({1'b1, event_word});
    injected_errors++;
  endfunction

  function automatic void step_die(int die);
    if (read_timer[die] > 0) begin
      read_timer[die]--;
      if (read_timer[die] == 0) begin
        push_event(EV_READ_DONE, die, 1'b0);
        read_done_cycle_of[read_in_progress[die]] = cycle;
      end
    end
    case (phase[die])
      PHASE_WAIT_BURST: begin
        if (program_taken[die] && burst_done[die]) begin
          phase[die] = PHASE_STARTING;
          start_timer[die] = (start_delay_fixed[die] > 0) ? start_delay_fixed[die] : random_range(2, 6);
        end
      end
      PHASE_STARTING: begin
        start_timer[die]--;
        if (start_timer[die] <= 0) begin
          push_event(EV_PROGRAM_STARTED, die, 1'b0);
          phase[die] = PHASE_RUNNING;
          program_timer[die] = (program_time_fixed[die] > 0) ? program_time_fixed[die] : random_range(program_min, program_max);
        end
      end
      PHASE_RUNNING: begin
        program_timer[die]--;
        if (program_timer[die] <= 0) begin
          push_event(EV_PROGRAM_DONE, die, 1'b0);
          phase[die] = PHASE_DONE;
        end
      end
      PHASE_SUSPENDING: begin
        ack_timer[die]--;
        if (ack_timer[die] <= 0) begin
          push_event(EV_SUSPEND_ACK, die, 1'b1);
          phase[die] = PHASE_SUSPENDED;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void execute(logic [95:0] command);
    int die = int'(command[92:86]);
    case (command[95:93])
      CMD_READ: begin
        if (read_timer[die] != 0) fail($sformatf("testbench: second read on die %0d", die));
        read_timer[die] = (read_time_fixed[die] > 0) ? read_time_fixed[die] : random_range(read_min, read_max);
        read_in_progress[die] = command[63:0];
        if (phase[die] == PHASE_DONE) phase[die] = PHASE_NONE;
      end
      CMD_PROGRAM: begin
        program_taken[die] = 1'b1;
        phase[die] = PHASE_WAIT_BURST;
      end
      CMD_SUSPEND: begin
        if (phase[die] == PHASE_RUNNING) begin
          phase[die] = PHASE_SUSPENDING;
          ack_timer[die] = random_range(2, 8);
        end else if (phase[die] == PHASE_DONE) begin
          push_event(EV_SUSPEND_ACK, die, 1'b0);
          phase[die] = PHASE_NONE;
        end else begin
          fail($sformatf("testbench: SUSPEND taken for die %0d in program phase %0d", die, phase[die]));
        end
      end
      CMD_RESUME: begin
        if (phase[die] == PHASE_SUSPENDED) phase[die] = PHASE_RUNNING;
        else fail($sformatf("testbench: RESUME taken for die %0d in program phase %0d", die, phase[die]));
      end
      default: ;
    endcase
  endfunction

  // Sample, check and plan the next cycle on the rising edge
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));

    if (!rst_n) begin
      // Hold the model in reset with the block
      if (reset_low_cycles == 0) begin
        clear_model();
        ftl_queue.delete();
      end
      reset_low_cycles++;
      judge = 1'b0;
      if (reset_low_cycles >= 5 && (ftl_ready !== 1'b0 || iss_valid !== 1'b0 || ptr_valid !== 1'b0 || ftl_throttle !== 1'b0))
        fail($sformatf("outputs not low in core reset: ftl_ready %b iss_valid %b ptr_valid %b ftl_throttle %b",
                       ftl_ready, iss_valid, ptr_valid, ftl_throttle));
      for (int channel = 0; channel < CHANNELS; channel++) seq_buffer[channel].delete();
      event_queue.delete();
      iss_credit_next = '0;
      sts_valid_next = 1'b0;
      tick_next = 1'b0;
      ftl_valid_next = 1'b0;
      ftl_ready_rise_cycle = -1;
    end else begin
      if (reset_low_cycles > 0) begin
        if (reset_low_cycles >= 5) judge = 1'b1;
        reset_release_cycle = cycle;
        reset_low_cycles = 0;
      end
      if (judge && ftl_ready_rise_cycle < 0) begin
        if (ftl_ready === 1'b1) begin
          ftl_ready_rise_cycle = cycle;

          // Check the synchroniser delay. The internal reset ends two or three edges after rst_n rises,
          // and ftl_ready is registered, so it cannot be seen high sooner.
          if (cycle - reset_release_cycle < 2)
            fail($sformatf("ftl_ready rose %0d cycles after rst_n, before the internal reset could end",
                           cycle - reset_release_cycle));
        end
        else if (cycle - reset_release_cycle >= RESET_TO_READY_CYCLES)
          fail($sformatf("ftl_ready still low %0d cycles after rst_n rose", cycle - reset_release_cycle));
      end
      if (judge) monitor_ports();
      if (!failed) plan_next_cycle();
    end
  end

  task automatic monitor_ports();
    // Check the outputs for unknown values
    if ($isunknown({ftl_ready, ftl_throttle, iss_valid, ptr_valid}))
      fail("control output unknown after reset");

    // Intake
    if (trace && ftl_ready != ftl_ready_seen) $display("[cycle %0d] ftl_ready %b, ftl_throttle %b", cycle, ftl_ready, ftl_throttle);
    ftl_ready_seen = ftl_ready;
    if (ftl_throttle) throttle_high_cycles++;
    if (throttle_must_stay_low && ftl_throttle) fail("ftl_throttle rose while only open units held pointers");
    if (ftl_valid && ftl_ready) begin
      accept_descriptor(ftl_data);
      ftl_offering = 1'b0;
    end

    // Issue port
    if (iss_stalled && !iss_valid) fail("iss_valid fell before its command transferred");
    if (iss_stalled && iss_valid && iss_data != iss_held_data)
      fail($sformatf("iss_data changed from %h to %h before the transfer", iss_held_data, iss_data));
    if (iss_valid && iss_data[95:93] == CMD_READ) begin
      int die = int'(iss_data[92:86]);
      if (read_queue[die].size() > 0 && read_queue[die][0].payload == iss_data[63:0] && read_queue[die][0].seen_cycle < 0) begin
        read_record_t head = read_queue[die][0];
        head.seen_cycle = cycle;
        read_queue[die][0] = head;
      end
    end
    iss_stalled = iss_valid && !iss_ready;
    iss_held_data = iss_data;
    if (iss_valid && iss_ready) on_command(iss_data);

    // Pointer port
    if (ptr_stalled && !ptr_valid) fail("ptr_valid fell before its beat transferred");
    if (ptr_stalled && ptr_valid && {ptr_data, ptr_last, ptr_pad, ptr_die} != ptr_held_value)
      fail("pointer beat changed before the transfer");
    ptr_stalled = ptr_valid && !ptr_ready;
    ptr_held_value = {ptr_data, ptr_last, ptr_pad, ptr_die};
    if (ptr_valid && ptr_ready) on_beat();

    // Status event seen by the block at this edge
    if (trace && sts_valid) $display("[cycle %0d] event %h%s", cycle, sts_data, sts_injected ? " (injected)" : "");
    if (sts_valid && !sts_injected) view_event(sts_data);
    if (late_state == 2 && view[late_die] != VIEW_PROGRAMMING && view[late_die] != VIEW_SUSPENDING) begin
      if (late_done_seen < 0) late_done_seen = cycle;
      if (cycle - late_done_seen >= 1) late_state = 3;
    end

    // Time
    if (tick_us) begin
      if (cycle > burst_tick_cycle && tb_us > 0 && cycle - tick_cycle < TICK_SPACING)
        fail($sformatf("testbench: tick_us pulses %0d cycles apart, the interface guide needs %0d",
                       cycle - tick_cycle, TICK_SPACING));
      tb_us++;
      tick_cycle = cycle;
    end
  endtask

  function automatic void plan_next_cycle();
    // Step the dies
    for (int die = 0; die < DIES; die++) step_die(die);

    // Take commands out of the sequencer buffers
    for (int channel = 0; channel < CHANNELS; channel++) begin
      iss_credit_next[channel] = credit_inject[channel];
      if (credit_wait[channel] > 0) begin
        credit_wait[channel]--;
        if (credit_wait[channel] == 0) iss_credit_next[channel] = 1'b1;
      end
      if (seq_buffer[channel].size() > keep_front[channel] &&
          (release_count[channel] > 0 || (!seq_hold[channel] && random_below(100) < take_percent))) begin
        logic [95:0] command = seq_buffer[channel][keep_front[channel]];
        seq_buffer[channel].delete(keep_front[channel]);
        if (release_count[channel] > 0) release_count[channel]--;
        execute(command);
        if (bank_credit[channel]) banked[channel]++;
        else if (late_credit[channel]) credit_wait[channel] = read_timer[int'(command[92:86])] + 24;
        else iss_credit_next[channel] = 1'b1;
      end
      if (bank_release[channel] > 0 && banked[channel] > 0 && !iss_credit_next[channel]) begin
        iss_credit_next[channel] = 1'b1;
        banked[channel]--;
        bank_release[channel]--;
      end
    end
    credit_inject = '0;

    // Send one status event
    if (event_queue.size() > 0) begin
      logic [32:0] entry = event_queue.pop_front();
      sts_valid_next = 1'b1;
      sts_data_next = entry[31:0];
      sts_injected_next = entry[32];
    end else begin
      sts_valid_next = 1'b0;
      sts_injected_next = 1'b0;
    end

    // Toggle the ready inputs
    iss_ready_next = random_below(100) < iss_ready_percent;
    ptr_ready_next = random_below(100) < ptr_ready_percent;

    // Pace the microsecond tick
    tick_next = 1'b0;
    if (tick_burst > 0) begin
      tick_next = 1'b1;
      tick_burst--;
      tick_count = 0;
      burst_tick_cycle = cycle + 1;
    end else if (tick_period > 0) begin
      tick_count++;
      if (tick_count >= tick_period) begin
        tick_count = 0;
        tick_next = 1'b1;
      end
    end

    // Offer the next descriptor
    if (!ftl_offering) begin
      if (ftl_staged) begin
        if (ftl_wait > 0) ftl_wait--;
        if (ftl_wait == 0) begin
          ftl_staged = 1'b0;
          ftl_offering = 1'b1;
          ftl_offer_data = ftl_staged_data;
          ftl_offer_cycle = cycle + 1;
        end
      end else if (ftl_queue.size() > 0) begin
        int index = 0;
        if (ftl_obey_throttle && ftl_throttle) begin
          index = -1;
          for (int entry = 0; entry < ftl_queue.size(); entry++)
            if (!ftl_queue[entry][127]) begin
              index = entry;
              break;
            end
        end
        if (index >= 0) begin
          logic [135:0] entry = ftl_queue[index];
          ftl_queue.delete(index);
          if (entry[135:128] == 0) begin
            ftl_offering = 1'b1;
            ftl_offer_data = entry[127:0];
            ftl_offer_cycle = cycle + 1;
          end else begin
            ftl_staged = 1'b1;
            ftl_staged_data = entry[127:0];
            ftl_wait = int'(entry[135:128]);
          end
        end
      end
    end
    ftl_valid_next = ftl_offering;
    ftl_data_next = ftl_offer_data;
  endfunction

  // Drive the inputs on the falling edge
  always @(negedge clk) begin
    logic suspend_hold;
    suspend_hold = 1'b0;

    // Hold a SUSPEND at the port and end its program first
    if (rst_n && late_die >= 0) begin
      if (late_state == 1 && iss_valid && iss_data[95:93] == CMD_SUSPEND && int'(iss_data[92:86]) == late_die) begin
        if (phase[late_die] == PHASE_RUNNING) program_timer[late_die] = 1;
        late_state = 2;
        late_done_seen = -1;
      end
      suspend_hold = (late_state == 2);
    end

    rst_n <= rst_n_next;
    if (!rst_n_next) begin
      ftl_valid <= 1'b0;
      iss_ready <= 1'b0;
      ptr_ready <= 1'b0;
      tick_us <= 1'b0;
      sts_injected <= 1'b1;
      if (reset_noise) begin
        sts_valid <= random_below(2) == 1;
        sts_data <= random_word();
        iss_credit <= 16'(random_word());
      end else begin
        sts_valid <= 1'b0;
        iss_credit <= '0;
      end
    end else begin
      ftl_valid <= ftl_valid_next;
      ftl_data <= ftl_data_next;
      iss_ready <= iss_ready_next && !suspend_hold;
      ptr_ready <= ptr_ready_next;
      sts_valid <= sts_valid_next;
      sts_data <= sts_data_next;
      sts_injected <= sts_injected_next;
      tick_us <= tick_next;

      // add credit pulses that the block must ignore until ftl_ready rises
      if (ftl_ready === 1'b1) credit_until_ready = '0;
      iss_credit <= iss_credit_next | credit_until_ready;
    end
  end

  // Register port
  int cfg_timeout = 200;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit at_once = 1'b0);
    int waited = 0;
    if (!at_once) @(negedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > cfg_timeout) fail($sformatf("cfg_ack did not rise for address %h", address));
    end while (cfg_ack !== 1'b1 && !failed);
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > cfg_timeout) fail($sformatf("cfg_ack did not fall for address %h", address));
    end while (cfg_ack !== 1'b0 && !failed);
    if (write) shadow_write(address, data);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what, input bit at_once = 1'b0);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'h0, value, at_once);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic check_time_register();
    logic [31:0] value;
    int ticks_before = tb_us;
    int ticks_after;
    int count;
    cfg_read(REG_TIME_US, value);
    ticks_after = tb_us;
    count = int'(value[15:0]);

    // Compare modulo 2^16, since the count wraps
    if (ticks_before > 0) ticks_before--;
    if (value[31:16] != 0 || ((count - ticks_before) & 32'hFFFF) > ticks_after - ticks_before)
      fail($sformatf("TIME_US reads %h, the bench sent %0d to %0d ticks", value, ticks_before, ticks_after));
  endtask

  // Stimulus tasks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [63:0] next_payload();
    serial++;
    return {random_word(), 32'(serial)};
  endfunction

  function automatic logic [63:0] send_read(int die, int gap = 0);
    logic [63:0] payload = next_payload();
    logic [127:0] descriptor = read_descriptor(7'(die), payload);
    descriptor[119:64] = {random_word(), 24'(random_word())};
    ftl_queue.push_back({8'(gap), descriptor});
    return payload;
  endfunction

  function automatic logic [63:0] send_write(int die, int gap = 0);
    logic [63:0] pointer = next_payload();
    logic [127:0] descriptor = write_descriptor(7'(die), 24'(random_word()), pointer);
    descriptor[119:88] = random_word();
    ftl_queue.push_back({8'(gap), descriptor});
    return pointer;
  endfunction

  function automatic void fill_unit(int die, int count = UNIT_SLOTS);
    for (int index = 0; index < count; index++) void'(send_write(die));
  endfunction

  // A die counts as idle for latency checks once the block has had 8 cycles to take its last event
  function automatic bit die_quiet(int die);
    if (view[die] != VIEW_IDLE && view[die] != VIEW_DONE_IDLE) return 1'b0;
    if (cycle - idle_since[die] < 8) return 1'b0;
    if (read_queue[die].size() != 0 || read_timer[die] != 0) return 1'b0;
    foreach (ftl_queue[index]) if (int'(ftl_queue[index][126:120]) == die) return 1'b0;
    if (ftl_offering && int'(ftl_offer_data[126:120]) == die) return 1'b0;
    if (ftl_staged && int'(ftl_staged_data[126:120]) == die) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit reads_in_flight();
    foreach (ftl_queue[index]) if (!ftl_queue[index][127]) return 1'b1;
    if (ftl_offering && !ftl_offer_data[127]) return 1'b1;
    if (ftl_staged && !ftl_staged_data[127]) return 1'b1;
    for (int die = 0; die < DIES; die++) if (read_queue[die].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit intake_idle();
    return ftl_queue.size() == 0 && !ftl_offering && !ftl_staged;
  endfunction

  function automatic bit reads_settled();
    if (!intake_idle() || event_queue.size() != 0) return 1'b0;
    for (int die = 0; die < DIES; die++)
      if (read_queue[die].size() != 0 || read_timer[die] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_settled();
    if (!reads_settled() || burst_queue.size() != 0) return 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (seq_buffer[channel].size() != 0) return 1'b0;
    for (int die = 0; die < DIES; die++) begin
      if (write_queue[die].size() != 0) return 1'b0;
      if (phase[die] != PHASE_NONE && phase[die] != PHASE_DONE) return 1'b0;
      if (view[die] != VIEW_IDLE && view[die] != VIEW_DONE_IDLE) return 1'b0;
    end
    return !sts_valid_next;
  endfunction

  function automatic string pending_summary();
    int reads = 0;
    int writes = 0;
    int busy = 0;
    int buffered = 0;
    for (int die = 0; die < DIES; die++) begin
      reads += read_queue[die].size();
      writes += write_queue[die].size();
      if (view[die] != VIEW_IDLE && view[die] != VIEW_DONE_IDLE) busy++;
    end
    for (int channel = 0; channel < CHANNELS; channel++) buffered += seq_buffer[channel].size();
    return $sformatf("%0d reads and %0d writes pending, %0d dies busy, %0d commands buffered, %0d bursts open, %0d descriptors queued",
                     reads, writes, busy, buffered, burst_queue.size(), ftl_queue.size());
  endfunction

  task automatic wait_intake(int timeout, string what);
    int start = cycle;
    while (!intake_idle() && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("%s: descriptors not accepted after %0d cycles", what, timeout));
    end
  endtask

  task automatic wait_reads(int timeout, string what);
    int start = cycle;
    while (!reads_settled() && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("%s: reads not done after %0d cycles: %s", what, timeout, pending_summary()));
    end
  endtask

  task automatic wait_settled(int timeout, string what);
    int start = cycle;
    while (!all_settled() && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("%s: traffic not drained after %0d cycles: %s", what, timeout, pending_summary()));
    end
  endtask

  task automatic wait_issued(logic [63:0] payload, int timeout, string what);
    int start = cycle;
    while (!issue_cycle_of.exists(payload) && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("%s: read %h not issued after %0d cycles", what, payload, timeout));
    end
  endtask

  task automatic wait_view(int die, die_view_t state, int timeout, string what);
    int start = cycle;
    while (view[die] != state && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%s: die %0d in state %s after %0d cycles, waiting for %s", what, die,
                       view_name(view[die]), timeout, view_name(state)));
    end
  endtask

  task automatic wait_program_issued(int die, int since, int timeout, string what);
    int start = cycle;
    while (program_issue_cycle[die] <= since && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("%s: no PROGRAM to die %0d after %0d cycles", what, die, timeout));
    end
  endtask

  task automatic wait_tick();
    int now = tb_us;
    while (tb_us == now && !failed) @(negedge clk);
  endtask

  task automatic wait_us(int count);
    repeat (count) wait_tick();
  endtask

  // Wait for the bench's tick count to reach a value that lies ahead
  task automatic wait_count(int target, string what);
    if (tb_us > target) fail($sformatf("%s: tick %0d has passed already, at %0d", what, target, tb_us));
    while (tb_us < target && !failed) @(negedge clk);
  endtask

  task automatic wait_logged(int total, int timeout, string what);
    int start = cycle;
    while (log_command.size() < total && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%s: %0d commands issued after %0d cycles, expected %0d", what, log_command.size(), timeout, total));
    end
  endtask

  // Return one credit to a held channel and check its next command
  task automatic expect_next_command(int channel, int die, logic [2:0] opcode, string what);
    int start = cycle;
    int logged = log_command.size();
    release_count[channel] = 1;
    while (!failed) begin
      @(negedge clk);
      for (int index = logged; index < log_command.size(); index++)
        if (int'(log_command[index][92:86]) / DIES_PER_CHANNEL == channel) begin
          if (int'(log_command[index][92:86]) != die || log_command[index][95:93] != opcode)
            fail($sformatf("%s: channel %0d issued a %s to die %0d, expected the %s to die %0d", what, channel,
                           command_name(log_command[index][95:93]), log_command[index][92:86],
                           command_name(opcode), die));
          return;
        end
      if (cycle - start > 100) fail($sformatf("%s: nothing issued on channel %0d", what, channel));
    end
  endtask

  // Check grants of one class against round robin among channels that all wait from the first grant on.
  // Each grant must go to the first channel after the previous grant that still has a command to come,
  // so a waiting channel sees every other channel granted at most once, 15 grants in all.
  function automatic void check_round_robin(int first, int count, string what);
    int grants[$];
    for (int index = first; index < first + count; index++) grants.push_back(int'(log_command[index][92:86]) / DIES_PER_CHANNEL);
    check_grant_order(grants, what);
  endfunction

  function automatic void check_grant_order(int grants[$], string what);
    int remaining[CHANNELS];
    int last_grant[CHANNELS];
    int worst = 0;
    int previous = -1;
    string order = "";
    foreach (remaining[channel]) begin
      remaining[channel] = 0;
      last_grant[channel] = -1;
    end
    foreach (grants[index]) remaining[grants[index]]++;
    foreach (grants[index]) begin
      int channel = grants[index];
      if (failed) break;
      if (previous >= 0) begin
        int expected = previous;
        do expected = (expected + 1) % CHANNELS; while (remaining[expected] == 0);
        if (channel != expected)
          fail($sformatf("%s: after channel %0d the arbiter chose channel %0d while channel %0d waited", what,
                         previous, channel, expected));
      end
      if (index - last_grant[channel] - 1 > worst) worst = index - last_grant[channel] - 1;
      last_grant[channel] = index;
      remaining[channel]--;
      previous = channel;
      if (index < CHANNELS) order = {order, $sformatf(" %0d", channel)};
    end
    note($sformatf("%s: %0d grants in round-robin order (%s ...), longest wait %0d grants", what, grants.size(),
                   order.substr(1, order.len() - 1), worst));
    if (worst > CHANNELS - 1) fail($sformatf("%s: a channel waited %0d grants, more than %0d", what, worst, CHANNELS - 1));
  endfunction

  function automatic int drain_timeout();
    int deadline = (write_deadline < 64) ? write_deadline : 64;
    return (deadline + 4) * (tick_period > 0 ? tick_period : 850) + 4 * program_max + 4000;
  endfunction

  task automatic configure(int deadline, int age, int starve, int suspend);
    cfg_write(REG_WRITE_DEADLINE, 32'(deadline));
    cfg_write(REG_PROGRAM_AGE, 32'(age));
    cfg_write(REG_READ_STARVE, 32'(starve));
    cfg_write(REG_READ_SUSPEND, 32'(suspend));
    cfg_write(REG_PAD_POINTER_LO, random_word());
    cfg_write(REG_PAD_POINTER_HI, random_word());
  endtask

  task automatic hold_all(bit hold);
    for (int channel = 0; channel < CHANNELS; channel++) seq_hold[channel] = hold;
  endtask

  // Model case loading
  task automatic load_case(string name, bit push_descriptors, bit apply_config);
    int count;
    foreach (case_desc[index]) case_desc[index] = '0;
    foreach (case_config[index]) case_config[index] = '0;
    foreach (case_programs[index]) case_programs[index] = '0;
    foreach (case_beats[index]) case_beats[index] = '0;
    foreach (case_counts[index]) case_counts[index] = '0;
    $readmemh({"tests/cases/", name, "_desc.hex"}, case_desc);
    $readmemh({"tests/cases/", name, "_config.hex"}, case_config);
    $readmemh({"tests/cases/", name, "_programs.hex"}, case_programs);
    $readmemh({"tests/cases/", name, "_beats.hex"}, case_beats);
    $readmemh({"tests/cases/", name, "_counts.hex"}, case_counts);
    if (case_desc[0] == 0 || case_counts[0] == 0) begin
      fail($sformatf("case %s did not load from tests/cases", name));
      return;
    end
    note($sformatf("case %s: %0d descriptors, %0d programs", name, case_desc[0], case_programs[0]));

    // Apply the register settings
    if (apply_config) begin
      count = int'(case_config[0]);
      for (int index = 1; index <= count; index++) cfg_write(case_config[index][39:32], case_config[index][31:0]);
    end

    // Queue the expected programs by die
    for (int die = 0; die < DIES; die++) model_queue[die].delete();
    count = int'(case_programs[0]);
    for (int index = 0; index < count; index++)
      model_queue[int'(case_programs[1 + index][62:56])].push_back(1 + index);
    model_loaded = 1'b1;

    if (push_descriptors) begin
      count = int'(case_desc[0]);
      for (int index = 1; index <= count; index++) ftl_queue.push_back(case_desc[index]);
    end
  endtask

  task automatic check_model_programs();
    for (int die = 0; die < DIES; die++)
      if (model_queue[die].size() != 0) fail($sformatf("die %0d: %0d programs of the model not issued", die, model_queue[die].size()));
    model_loaded = 1'b0;
  endtask

  task automatic check_model_counts();
    int count = int'(case_counts[0]);
    check_model_programs();
    for (int index = 1; index <= count; index++)
      cfg_expect(case_counts[index][39:32], case_counts[index][31:0], 32'hFFFFFFFF, "counter against the model");
  endtask

  // Final checks of every run
  // The 32-bit counters are compared with the bench's tallies but never taken to their wrap at 2^32, since
  // that needs 2^32 events.
  task automatic check_counters(string what);
    cfg_expect(REG_READS_ACCEPTED, reads_accepted, 32'hFFFFFFFF, {what, ", READS_ACCEPTED"});
    cfg_expect(REG_WRITES_ACCEPTED, writes_accepted, 32'hFFFFFFFF, {what, ", WRITES_ACCEPTED"});
    cfg_expect(REG_READS_ISSUED, reads_issued, 32'hFFFFFFFF, {what, ", READS_ISSUED"});
    cfg_expect(REG_PROGRAMS_ISSUED, programs_issued, 32'hFFFFFFFF, {what, ", PROGRAMS_ISSUED"});
    cfg_expect(REG_PADDED_PROGRAMS, padded_programs, 32'hFFFFFFFF, {what, ", PADDED_PROGRAMS"});
    cfg_expect(REG_SUSPENDS_ISSUED, suspends_issued, 32'hFFFFFFFF, {what, ", SUSPENDS_ISSUED"});
    cfg_expect(REG_EVENT_ERRORS, injected_errors, 32'hFFFFFFFF, {what, ", EVENT_ERRORS"});
  endtask

  task automatic prove_credits(string what);
    int saved_ready = iss_ready_percent;
    note($sformatf("phase: credit count of every channel (%s)", what));
    iss_ready_percent = 100;
    hold_all(1'b1);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < 5; die++) void'(send_read(channel * DIES_PER_CHANNEL + die));
    wait_intake(400, "credit check");
    wait_cycles(60);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (seq_buffer[channel].size() != CREDITS || pending_reads_in_channel(channel) != 1)
        fail($sformatf("channel %0d issued %0d commands with 5 reads eligible, expected exactly %0d credits",
                       channel, seq_buffer[channel].size(), CREDITS));
    hold_all(1'b0);
    iss_ready_percent = saved_ready;
    wait_settled(2000, "credit check");
  endtask

  task automatic finish_run();
    logic [31:0] value;
    note("phase: drain and final checks");
    hold_all(1'b0);
    latency_limit = 0;
    read_accept_wait_limit = -1;
    ftl_obey_throttle = 1'b0;
    wait_settled(drain_timeout(), "final drain");
    if (model_loaded) check_model_counts();
    prove_credits("end of run");
    check_counters("end of run");
    cfg_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after the drain");
    check_time_register();
    if (ftl_throttle !== 1'b0) fail("ftl_throttle high with nothing held");
    note($sformatf("done: %0d reads, %0d writes, %0d programs (%0d padded), %0d suspends, %0d resumes, %0d beats",
                   reads_issued, writes_accepted, programs_issued, padded_programs, suspends_issued,
                   resumes_issued, beats_transferred));
  endtask

  // Resets
  task automatic power_up();
    note("phase: power-up reset");
    rst_n_next = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n_next = 1'b1;
    wait_cycles(8);
    if (!judge) fail("core reset did not complete");
  endtask

  task automatic core_reset(int cycles, bit noise);
    rst_n_next = 1'b0;
    wait_cycles(4);
    reset_noise = noise;
    wait_cycles(cycles - 6 > 1 ? cycles - 6 : 1);
    reset_noise = 1'b0;
    wait_cycles(2);
    rst_n_next = 1'b1;
  endtask

  // Run workload
  task automatic test_workload();
    int total_reads;
    int window_first = 512;
    int window_last;
    int first_cycle = -1;
    int last_cycle = -1;
    real first_ns = 0.0;
    real last_ns = 0.0;
    real cycles_per_read;

    note("phase: configure from the model case");
    tick_period = TICK_SPACING;
    load_case("workload", 1'b0, 1'b1);
    total_reads = 0;
    for (int index = 1; index <= int'(case_desc[0]); index++) if (!case_desc[index][127]) total_reads++;
    window_last = total_reads - 512;
    read_min = 20;
    read_max = 60;
    program_min = 300;
    program_max = 1200;
    take_percent = 60;
    iss_ready_percent = 90;
    ptr_ready_percent = 75;

    note("phase: sustained reads and writes on all channels");
    for (int index = 1; index <= int'(case_desc[0]); index++) ftl_queue.push_back(case_desc[index]);
    while (reads_issued < total_reads && !failed) begin
      @(negedge clk);
      if (first_cycle < 0 && reads_issued >= window_first) begin
        first_cycle = cycle;
        first_ns = $realtime;
        note("measured window opens");
      end
      if (last_cycle < 0 && reads_issued >= window_last) begin
        last_cycle = cycle;
        last_ns = $realtime;
        note("measured window closes");
      end
    end
    if (failed) return;
    cycles_per_read = real'(last_cycle - first_cycle) / real'(window_last - window_first);
    $display("FIGURE cycles_per_read %0.3f", cycles_per_read);
    $display("FIGURE workload_window_start_ns %0.1f", first_ns);
    $display("FIGURE workload_window_end_ns %0.1f", last_ns);
    note($sformatf("%0d reads over %0d cycles in the window, %0d suspends so far",
                   window_last - window_first, last_cycle - first_cycle, suspends_issued));
    if (cycles_per_read > 2.0) fail($sformatf("cycles_per_read %0.3f above 2.0", cycles_per_read));
  endtask

  // Run latency
  task automatic test_latency();
    int die;
    logic [63:0] payload;
    iss_ready_percent = 100;
    ptr_ready_percent = 100;
    take_percent = 100;
    latency_limit = 8;
    latency_measure = 1'b1;

    note("phase: single reads to idle dies");
    for (int index = 0; index < 48; index++) begin
      wait_cycles(random_range(1, 30));
      do die = (index * 37 + random_below(8)) % DIES; while (!die_quiet(die));
      payload = send_read(die);
      wait_issued(payload, 200, "single read");
      wait_reads(200, "single read");
    end

    note("phase: reads after long idle stretches");
    for (int index = 0; index < 8; index++) begin
      wait_cycles(random_range(500, 700));
      die = (index * 53 + 11) % DIES;
      payload = send_read(die);
      wait_issued(payload, 200, "read after idle");
      wait_reads(200, "read after idle");
    end

    note("phase: read in the cycle after a tick");
    for (int index = 0; index < 4; index++) begin
      wait_tick();
      do die = random_below(DIES); while (!die_quiet(die));
      payload = send_read(die);
      wait_issued(payload, 200, "read after tick");
      wait_reads(200, "read after tick");
    end

    latency_measure = 1'b0;
    if (failed) return;
    $display("FIGURE idle_read_latency_cycles %0d", latency_max);
    note($sformatf("%0d reads measured, worst latency %0d cycles", latency_count, latency_max));
  endtask

  // Run suspend
  task automatic suspend_round(int die, int expected_count, string what);
    logic [63:0] payload = send_read(die);
    wait_issued(payload, 2000, what);
    if (suspend_count[die] != expected_count)
      fail($sformatf("%s: read to die %0d issued after %0d suspends of the program, expected %0d",
                     what, die, suspend_count[die], expected_count));
    if (view[die] != VIEW_SUSPEND_READING)
      fail($sformatf("%s: read to die %0d issued in state %s", what, die, view_name(view[die])));
    wait_view(die, VIEW_PROGRAMMING, 1000, {what, ", resume"});
  endtask

  // Give every die one starved read per round while its program runs, four rounds, then a fifth read
  task automatic suspend_every_die();
    int base[DIES];
    logic [63:0] reads[DIES];
    int starve_of[5] = '{1, 3, 1, 2, 1};
    int suspend_of[5] = '{2, 1, 2, 2, 2};
    note("phase: four suspends of the program on every die, then the read waits for PROGRAM_DONE");
    for (int die = 0; die < DIES; die++) begin
      program_time_fixed[die] = 10000;
      base[die] = ack1_total[die];
      fill_unit(die);
    end
    for (int die = 0; die < DIES; die++) wait_view(die, VIEW_PROGRAMMING, 8000, "programs on every die");
    for (int round = 0; round <= MAX_SUSPENDS; round++) begin
      cfg_write(REG_READ_STARVE, starve_of[round]);
      cfg_write(REG_READ_SUSPEND, suspend_of[round]);
      for (int die = 0; die < DIES; die++) reads[die] = send_read(die);
      if (round == MAX_SUSPENDS) break;
      for (int die = 0; die < DIES; die++) wait_issued(reads[die], 3000, $sformatf("suspend round %0d", round + 1));
      for (int die = 0; die < DIES; die++) begin
        if (ack1_total[die] != base[die] + round + 1)
          fail($sformatf("suspend round %0d: die %0d was suspended %0d times, expected %0d", round + 1, die,
                         ack1_total[die] - base[die], round + 1));
        wait_view(die, VIEW_PROGRAMMING, 1000, "resume on every die");
      end
      note($sformatf("suspend round %0d done on every die", round + 1));
    end
    for (int die = 0; die < DIES; die++) wait_issued(reads[die], 16000, "fifth read on every die");
    for (int die = 0; die < DIES; die++) begin
      if (issue_cycle_of[reads[die]] <= done_cycle[die])
        fail($sformatf("fifth read to die %0d issued before PROGRAM_DONE", die));
      program_time_fixed[die] = 0;
    end
    wait_settled(8000, "programs on every die");
    cfg_write(REG_READ_STARVE, 1);
    cfg_write(REG_READ_SUSPEND, 2);
  endtask

  // End every die's program at its SUSPEND while the die's next unit waits, two dies per channel at a time.
  // The sequencer holds each SUSPEND for a while, so the die sits in ENDING with a credit to spare.
  task automatic suspend_end_every_die();
    logic [63:0] reads[DIES];
    int ends[DIES];
    note("phase: every die's program ends at its SUSPEND while the next unit waits");
    for (int die = 0; die < DIES; die++) begin
      program_time_fixed[die] = 9000;
      ends[die] = ack0_count[die];
      fill_unit(die);
    end
    for (int die = 0; die < DIES; die++) wait_view(die, VIEW_PROGRAMMING, 8000, "first units");
    for (int die = 0; die < DIES; die++) begin
      program_time_fixed[die] = 0;
      fill_unit(die);
    end
    wait_intake(6000, "second units");
    wait_cycles(100);
    for (int pair = 0; pair < 4; pair++) begin
      hold_all(1'b1);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 2; index++) begin
          int die = channel * DIES_PER_CHANNEL + 2 * pair + index;
          end_on_suspend[die] = 1'b1;
          reads[die] = send_read(die);
        end
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 2; index++)
          wait_view(channel * DIES_PER_CHANNEL + 2 * pair + index, VIEW_ENDING, 3000, "program end at the SUSPEND");
      wait_cycles(60);
      hold_all(1'b0);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 2; index++)
          wait_issued(reads[channel * DIES_PER_CHANNEL + 2 * pair + index], 2000, "owed read");

      // Let the next programs start, so that they hold no credit in the next round
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 2; index++) begin
          int die = channel * DIES_PER_CHANNEL + 2 * pair + index;
          int start = cycle;
          while (started_cycle[die] < issue_cycle_of[reads[die]] && !failed) begin
            @(negedge clk);
            if (cycle - start > 3000) fail($sformatf("die %0d: next program not started after its owed read", die));
          end
        end
    end
    for (int die = 0; die < DIES; die++)
      if (ack0_count[die] != ends[die] + 1)
        fail($sformatf("die %0d: %0d SUSPEND_ACK 0 answers, expected 1", die, ack0_count[die] - ends[die]));
    wait_settled(16000, "programs after the ends");
  endtask

  // Send unexpected events for each die in turn across the tick that makes its read urgent, one die per tick.
  // The SUSPEND must wait for the stream to end, so it is issued once.
  task automatic events_at_suspend();
    logic [63:0] reads[DIES];
    int base[DIES];
    int trial_die[DIES];
    note("phase: unexpected events for every die while its read comes due for a SUSPEND");
    for (int trial = 0; trial < DIES; trial++) begin
      int channel = trial % CHANNELS;
      trial_die[trial] = channel * DIES_PER_CHANNEL + (trial / CHANNELS + channel) % DIES_PER_CHANNEL;
    end
    for (int die = 0; die < DIES; die++) begin
      base[die] = ack1_total[die];
      program_time_fixed[die] = 40000;
      fill_unit(die);
    end
    for (int die = 0; die < DIES; die++) wait_view(die, VIEW_PROGRAMMING, 8000, "programs for the event streams");
    for (int trial = 0; trial <= DIES; trial++) begin
      wait_tick();
      if (trial < DIES) reads[trial_die[trial]] = send_read(trial_die[trial]);
      if (trial > 0) begin
        while (tick_count < tick_period - 8 && !failed) @(negedge clk);
        for (int index = 0; index < 20; index++)
          inject_event(status_event(EV_PROGRAM_STARTED, 7'(trial_die[trial - 1]), 1'b0));
      end
    end
    for (int die = 0; die < DIES; die++) begin
      wait_issued(reads[die], 2000, "read after an event stream");
      if (ack1_total[die] != base[die] + 1)
        fail($sformatf("die %0d: %0d suspends for one read after an event stream", die, ack1_total[die] - base[die]));
      program_time_fixed[die] = 0;
    end
    wait_settled(20000, "event streams");
  endtask

  // Queue a second read behind a long read on every die, so that the waiting read starves
  task automatic read_behind_read();
    note("phase: starved reads behind long reads on every die send no SUSPEND");
    for (int half = 0; half < 2; half++) begin
      for (int die = 0; die < DIES; die++) read_time_fixed[die] = 500;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 4; index++) begin
          void'(send_read(channel * DIES_PER_CHANNEL + half * 4 + index));
          void'(send_read(channel * DIES_PER_CHANNEL + half * 4 + index));
        end
      wait_reads(4000, "reads behind reads");
    end
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 0;
  endtask

  // The first eight commands after the credits are the even channels' control commands, the next eight
  // the odd channels' starved reads, each group in round-robin order
  function automatic void check_control_first(int first, logic [2:0] opcode, string what);
    for (int index = 0; index < CHANNELS; index++) begin
      logic [95:0] command = log_command[first + index];
      int channel = int'(command[92:86]) / DIES_PER_CHANNEL;
      if (index < CHANNELS / 2 && (command[95:93] != opcode || channel % 2 != 0))
        fail($sformatf("%s: command %0d after the credits is a %s on channel %0d, expected a %s on an even channel",
                       what, index + 1, command_name(command[95:93]), channel, command_name(opcode)));
      if (index >= CHANNELS / 2 && (command[95:93] != CMD_READ || channel % 2 != 1))
        fail($sformatf("%s: command %0d after the credits is a %s on channel %0d, expected a starved read on an odd channel",
                       what, index + 1, command_name(command[95:93]), channel));
    end
    check_round_robin(first, CHANNELS / 2, $sformatf("%s, %ss", what, command_name(opcode)));
    check_round_robin(first + CHANNELS / 2, CHANNELS / 2, $sformatf("%s, starved reads", what));
  endfunction

  // Every even channel asks for a SUSPEND, and later a RESUME, in the cycle in which every odd channel asks
  // for a starved read. The sequencers hold their commands, so the picks wait for credits that return in
  // one cycle on every channel.
  task automatic control_before_starved();
    string what = "SUSPEND and RESUME ahead of starved reads";
    logic [63:0] reads[CHANNELS];
    int first;
    note($sformatf("phase: %s on every channel", what));
    log_enable = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      program_time_fixed[channel * DIES_PER_CHANNEL] = 8000;
      fill_unit(channel * DIES_PER_CHANNEL);
    end
    for (int channel = 0; channel < CHANNELS; channel += 2)
      wait_view(channel * DIES_PER_CHANNEL, VIEW_PROGRAMMING, 4000, what);

    // Take every credit with reads to dies 4 to 7
    hold_all(1'b1);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 4; die < DIES_PER_CHANNEL; die++) void'(send_read(channel * DIES_PER_CHANNEL + die));
    wait_intake(400, what);
    wait_cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) expect_buffered(channel, CREDITS, 0, what);

    // Queue a read to the programming die of every even channel and to an idle die of every odd one
    foreach (reads[channel]) reads[channel] = send_read(channel * DIES_PER_CHANNEL + channel % 2);
    wait_intake(100, what);
    wait_us(read_suspend + 1);
    first = log_command.size();
    foreach (release_count[channel]) release_count[channel] = 1;
    wait_logged(first + CHANNELS, 200, what);
    check_control_first(first, CMD_SUSPEND, what);

    // Run the even sequencers with their credits kept, up to the end of the read in each suspension
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      bank_credit[channel] = 1'b1;
      seq_hold[channel] = 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel += 2)
      wait_view(channel * DIES_PER_CHANNEL, VIEW_SUSPENDED, 1000, what);
    for (int channel = 0; channel < CHANNELS; channel += 2) bank_release[channel] = 1;
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      wait_issued(reads[channel], 400, what);
      wait_view(channel * DIES_PER_CHANNEL, VIEW_RESUMING, 1000, what);
    end

    // Queue a second starved read on every odd channel. A read queued on every even channel keeps that
    // channel's clock running, so that it picks its RESUME in the cycle in which the odd channels pick.
    foreach (reads[channel]) reads[channel] = send_read(channel * DIES_PER_CHANNEL + 2 + channel % 2);
    wait_intake(100, what);
    wait_us(read_starve + 1);
    first = log_command.size();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel % 2 == 0) bank_release[channel] = 1;
      else release_count[channel] = 1;
    wait_logged(first + CHANNELS, 200, what);
    check_control_first(first, CMD_RESUME, what);

    // Return the kept credits
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      bank_credit[channel] = 1'b0;
      bank_release[channel] = CREDITS;
      program_time_fixed[channel * DIES_PER_CHANNEL] = 0;
    end
    hold_all(1'b0);
    log_enable = 1'b0;
    wait_settled(12000, what);
  endtask

  // Age the programs of all eight dies of channel 11 at one tick while every die is reading
  task automatic aged_at_one_tick();
    string what = "eight programs of one channel aged at one tick";
    int first_die = 88;
    int first_us;
    int since;
    string wrong = "";
    note($sformatf("phase: %s", what));
    wait_settled(drain_timeout(), what);
    configure(4, 2, 30, 63);
    tick_period = 850;
    log_enable = 1'b1;

    // Keep every die of channel 11 reading
    for (int die = first_die; die < first_die + DIES_PER_CHANNEL; die++) begin
      read_time_fixed[die] = 20000;
      void'(send_read(die));
    end
    for (int die = first_die; die < first_die + DIES_PER_CHANNEL; die++) wait_view(die, VIEW_READING, 400, what);

    // Close one unit on each die in one microsecond, then queue a plain read
    wait_tick();
    first_us = tb_us;
    for (int die = first_die; die < first_die + DIES_PER_CHANNEL; die++) fill_unit(die);
    for (int die = first_die; die < first_die + DIES_PER_CHANNEL; die++) void'(send_read(die));
    wait_intake(600, what);
    for (int die = first_die; die < first_die + DIES_PER_CHANNEL; die++)
      if (write_queue[die].size() != UNIT_SLOTS || write_queue[die][0].accept_us != first_us
          || write_queue[die][UNIT_SLOTS - 1].accept_us != first_us)
        fail($sformatf("%s: unit of die %0d not filled in microsecond %0d", what, die, first_us));
    note($sformatf("%s: units of dies 88 to 95 closed in microsecond %0d, aged at %0d", what, first_us, first_us + 2));

    // End the reads 300 cycles after the tick that ages the programs
    wait_count(first_us + 2, what);
    wait_tick_offset(300);
    since = cycle;
    for (int die = first_die; die < first_die + DIES_PER_CHANNEL; die++) begin
      read_timer[die] = 1;
      read_time_fixed[die] = 0;
    end
    note($sformatf("%s: READ_DONE sent for dies 88 to 95 at tick +%0d", what, cycle - tick_cycle));
    wait_settled(drain_timeout(), what);

    // Check that each die took its program first
    for (int die = first_die; die < first_die + DIES_PER_CHANNEL; die++) begin
      string command = "nothing";
      foreach (log_command[index])
        if (log_cycle[index] > since && int'(log_command[index][92:86]) == die) begin
          command = command_name(log_command[index][95:93]);
          break;
        end
      if (command != "PROGRAM") begin
        note($sformatf("%s: die %0d took %s before its aged PROGRAM", what, die, command));
        if (wrong == "") wrong = $sformatf("die %0d took %s before its aged PROGRAM", die, command);
        else wrong = $sformatf("%s, die %0d %s", wrong, die, command);
      end else begin
        note($sformatf("%s: die %0d took its aged PROGRAM before the plain read", what, die));
      end
    end
    if (wrong != "") fail($sformatf("%s: %s", what, wrong));
    log_command.delete();
    log_cycle.delete();
    log_enable = 1'b0;
  endtask

  task automatic test_suspend();
    logic [63:0] payload;
    logic [63:0] others[$];
    int start;
    configure(200, 150, 1, 2);
    tick_period = TICK_SPACING;
    take_percent = 80;
    read_min = 20;
    read_max = 60;
    program_min = 300;
    program_max = 600;

    note("phase: four suspends of one program, then the read waits for PROGRAM_DONE");
    program_time_fixed[10] = 2400;
    program_time_fixed[50] = 2400;
    program_time_fixed[99] = 2400;
    fill_unit(10);
    fill_unit(50);
    fill_unit(99);
    wait_view(10, VIEW_PROGRAMMING, 2000, "program on die 10");
    wait_view(50, VIEW_PROGRAMMING, 2000, "program on die 50");
    wait_view(99, VIEW_PROGRAMMING, 2000, "program on die 99");
    for (int index = 0; index < 3; index++) begin
      others.push_back(send_read(50));
      others.push_back(send_read(99));
    end
    for (int round = 1; round <= MAX_SUSPENDS; round++) suspend_round(10, round, "counted suspend");
    payload = send_read(10);
    wait_issued(payload, 6000, "fifth read");
    if (done_cycle[10] < started_cycle[10] || issue_cycle_of[payload] <= done_cycle[10])
      fail("the read after four suspends issued before PROGRAM_DONE");
    foreach (others[index]) wait_issued(others[index], 6000, "queued reads");
    if (ack1_total[50] != 3 || ack1_total[99] != 3)
      fail($sformatf("three queued reads took %0d and %0d suspends, expected 3 each", ack1_total[50], ack1_total[99]));
    wait_settled(6000, "four suspends");

    note("phase: program ends one cycle after the SUSPEND");
    end_on_suspend[10] = 1'b1;
    start = ack0_count[10];
    fill_unit(10);
    wait_view(10, VIEW_PROGRAMMING, 2000, "second program on die 10");
    payload = send_read(10);
    wait_issued(payload, 2000, "read after a suspend that met the end");
    if (ack0_count[10] != start + 1) fail("the SUSPEND that met PROGRAM_DONE was not answered with 0");
    wait_settled(6000, "suspend meets the end");

    note("phase: program ends while the SUSPEND waits at the port");
    late_die = 51;
    late_state = 1;
    program_time_fixed[51] = 2400;
    fill_unit(51);
    wait_view(51, VIEW_PROGRAMMING, 2000, "program on die 51");
    payload = send_read(51);
    wait_issued(payload, 2000, "read after a late suspend");
    if (late_state != 3 || ack0_count[51] != 1) fail("the SUSPEND held at the port did not meet PROGRAM_DONE");
    late_die = -1;
    late_state = 0;
    wait_settled(6000, "late suspend");

    note("phase: the uncounted suspend leaves four for the next program");
    fill_unit(10);
    wait_view(10, VIEW_PROGRAMMING, 2000, "third program on die 10");
    for (int round = 1; round <= MAX_SUSPENDS; round++) suspend_round(10, round, "suspend after an uncounted one");
    wait_settled(6000, "third program");

    note("phase: program end swept across the SUSPEND pick, with the next program of each die aged");
    begin
      int dies[8] = '{66, 74, 82, 90, 98, 106, 114, 122};
      logic [63:0] reads[8];
      int ends_before = 0;
      int owed_before = owed_reads_served;
      int first_us;
      foreach (dies[trial]) ends_before += ack0_count[dies[trial]];
      cfg_write(REG_PROGRAM_AGE, 2);
      foreach (dies[trial]) begin
        program_time_fixed[dies[trial]] = 3000;
        fill_unit(dies[trial]);
      end
      foreach (dies[trial]) wait_view(dies[trial], VIEW_PROGRAMMING, 2000, "swept programs");
      foreach (dies[trial]) begin
        program_time_fixed[dies[trial]] = 0;
        fill_unit(dies[trial]);
      end
      wait_intake(500, "next units");
      wait_tick();
      foreach (dies[trial]) reads[trial] = send_read(dies[trial]);
      wait_intake(100, "swept reads");
      first_us = read_queue[dies[0]][0].accept_us;
      while (tb_us < first_us + read_suspend && !failed) @(negedge clk);

      // End trial k's program k + 2 cycles after the tick that makes its read eligible to suspend
      foreach (dies[trial]) if (phase[dies[trial]] == PHASE_RUNNING) program_timer[dies[trial]] = trial + 1;
      foreach (dies[trial]) wait_issued(reads[trial], 4000, "swept read");
      wait_settled(8000, "swept programs");
      cfg_write(REG_PROGRAM_AGE, 150);
      foreach (dies[trial]) ends_before -= ack0_count[dies[trial]];
      note($sformatf("%0d suspends met the end of their program, %0d owed reads went ahead of aged programs",
                     -ends_before, owed_reads_served - owed_before));
      if (owed_reads_served == owed_before) fail("no suspend of the sweep met the end of its program");
    end

    note("phase: starved read to a die whose program is issued but not started");
    start_delay_fixed[30] = 900;
    program_time_fixed[30] = 1500;
    fill_unit(30);
    wait_view(30, VIEW_PROGRAM_ISSUED, 2000, "program on die 30");
    payload = send_read(30);
    wait_issued(payload, 4000, "read to a die not yet started");
    if (issue_cycle_of[payload] <= started_cycle[30]) fail("read to die 30 issued before its program started");
    if (ack1_total[30] != 1) fail($sformatf("read to die 30 took %0d suspends after the start, expected 1", ack1_total[30]));
    wait_settled(6000, "program not started");

    read_behind_read();
    events_at_suspend();
    suspend_every_die();
    suspend_end_every_die();
    control_before_starved();
    aged_at_one_tick();
  endtask

  // Run deadline
  // Trial dies of a sweep round, 9 apart so that each has its own bank
  function automatic int trial_die(int round, int trial);
    return 64 - round + 9 * trial;
  endfunction

  // Wait for a probe die's forced program, then offer one write to each trial die so that trial k is
  // accepted 2k + 1 + round cycles before its own forced program would issue. This takes the sweep to
  // visit one die a cycle in ascending order.
  task automatic probe_window_writes(int probe, int round, int since, int timeout);
    int base;
    int next_accept;
    int start = cycle;
    while (program_issue_cycle[probe] <= since && !failed) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("probe die %0d: no forced program", probe));
    end
    base = program_issue_cycle[probe];
    next_accept = cycle + 2;
    for (int trial = 0; trial < 8; trial++) begin
      int die = trial_die(round, trial);
      int target = base + (die - probe) - (2 * trial + 1 + round);
      int gap = target - next_accept;
      if (gap < 0) gap = 0;
      void'(send_write(die, gap));
      next_accept = next_accept + gap + 1;
    end
    note($sformatf("probe die %0d forced at tick +%0d, round %0d placed", probe, program_issue_offset[probe], round));
  endtask

  // Run deadline, across the wrap of the microsecond count
  task automatic time_wrap();
    string what = "across the wrap of the microsecond count";
    int wrap = 65536;
    int aged_die = 96;
    int probe_die = 104;
    int expiring_die = 40;
    int since;
    note("phase: a program aged before the wrap of the microsecond count");
    configure(20, 12, 63, 63);
    log_enable = 1'b1;
    seq_hold[aged_die / DIES_PER_CHANNEL] = 1'b1;
    seq_hold[probe_die / DIES_PER_CHANNEL] = 1'b1;
    for (int die = 1; die <= CREDITS; die++) begin
      void'(send_read(aged_die + die));
      void'(send_read(probe_die + die));
    end
    wait_intake(100, what);
    wait_cycles(40);
    expect_buffered(aged_die / DIES_PER_CHANNEL, CREDITS, 0, what);
    expect_buffered(probe_die / DIES_PER_CHANNEL, CREDITS, 0, what);
    wait_count(8, what);
    fill_unit(aged_die);
    wait_count(8 + program_age + 2, what);

    // Wind the count with a tick in every cycle, far faster than the interface guide allows. Only the
    // count sees these ticks: no read is queued, no unit is open, and the one waiting program is aged
    // already, so the sweep has nothing to check. No check runs until the spacing is back at 256 cycles.
    note("phase: count wound to 24 us before the wrap");
    tick_burst = wrap - 24 - tb_us;
    while ((tick_burst > 0 || cycle <= burst_tick_cycle + 1) && !failed) @(negedge clk);
    wait_tick();
    check_time_register();

    note("phase: deadline, program age and TIME_US across the wrap");
    wait_count(wrap - 8, what);
    since = program_issue_cycle[expiring_die];
    for (int index = 0; index < 3; index++) void'(send_write(expiring_die));
    wait_count(wrap - 6, what);
    fill_unit(probe_die);
    wait_intake(100, what);
    for (int count = wrap - 2; count <= wrap + 1; count++) begin
      wait_count(count, what);
      wait_cycles(8);
      check_time_register();
    end

    // The probe program opened at count 65,530, so it is 8 us old at count 2 and 14 us old at count 8
    wait_count(wrap + 2, what);
    void'(send_read(probe_die + 5));
    wait_intake(100, what);
    wait_cycles(20);
    expect_next_command(probe_die / DIES_PER_CHANNEL, probe_die + 5, CMD_READ, "program 8 us old across the wrap");
    note("count 2: a plain read went ahead of the program opened 8 us before");
    wait_count(wrap + 8, what);
    void'(send_read(probe_die + 6));
    wait_intake(100, what);
    wait_cycles(20);
    expect_next_command(probe_die / DIES_PER_CHANNEL, probe_die, CMD_PROGRAM, "program 14 us old across the wrap");
    note("count 8: the program opened 14 us before went ahead of a plain read");

    // The expiring unit opened at count 65,528 with a deadline of 20 us
    while (program_issue_cycle[expiring_die] <= since && !failed) begin
      @(negedge clk);
      if (tb_us > wrap + 14) fail("no padded program within 2 us of a deadline across the wrap");
    end
    note($sformatf("padded program of die %0d issued at count %0d, deadline 12", expiring_die, program_issue_us[expiring_die] % wrap));

    // The aged program has waited since count 8, so its 16-bit age is 8 us again at count 16
    wait_count(wrap + 16, what);
    void'(send_read(aged_die + 5));
    wait_intake(100, what);
    wait_cycles(20);
    expect_next_command(aged_die / DIES_PER_CHANNEL, aged_die, CMD_PROGRAM, "program aged 65,544 us ago");
    note("count 16: the program aged before the wrap went ahead of a plain read");
    hold_all(1'b0);
    log_enable = 1'b0;
    wait_settled(drain_timeout(), what);
  endtask

  // Pointer counts of one die's programs logged after a cycle
  function automatic string program_counts(int die, int since);
    string counts = "";
    foreach (log_command[index])
      if (log_cycle[index] > since && int'(log_command[index][92:86]) == die && log_command[index][95:93] == CMD_PROGRAM)
        counts = {counts, $sformatf(" %0d", int'(log_command[index][84:80]))};
    return counts;
  endfunction

  task automatic wait_tick_offset(int offset);
    while (cycle - tick_cycle < offset && !failed) @(negedge clk);
  endtask

  // Run deadline, every die's deadline passing at one tick
  task automatic deadlines_at_one_tick();
    string what = "128 deadlines at one tick";
    int late_dies[8] = '{96, 101, 106, 111, 113, 118, 123, 124};
    int start;
    int first_us;
    string wrong = "";
    note($sformatf("phase: %s", what));
    wait_settled(drain_timeout(), what);
    configure(2, 2, 63, 63);
    tick_period = 850;
    log_enable = 1'b1;
    wait_tick();

    // Open one unit on every die
    start = cycle;
    first_us = tb_us;
    wait_tick_offset(10);
    for (int die = 0; die < DIES; die++) void'(send_write(die));
    wait_intake(400, what);
    for (int die = 0; die < DIES; die++)
      if (write_queue[die].size() != 1 || write_queue[die][0].accept_us != first_us)
        fail($sformatf("%s: write to die %0d not accepted in microsecond %0d", what, die, first_us));
    note($sformatf("%s: 128 writes accepted in microsecond %0d, deadlines at %0d", what, first_us, first_us + 2));

    // Send late writes once every unit should have closed
    wait_count(first_us + 3, what);
    wait_tick_offset(70);
    foreach (late_dies[index]) void'(send_write(late_dies[index]));
    wait_intake(400, what);
    note($sformatf("%s: late writes to dies 96 to 127 accepted from tick +70", what));
    wait_settled(drain_timeout(), what);

    // Check one program per unit
    for (int die = 0; die < DIES; die++) begin
      bit late = 1'b0;
      string counts;
      foreach (late_dies[index]) if (late_dies[index] == die) late = 1'b1;
      counts = program_counts(die, start);
      if (counts != (late ? " 1 1" : " 1")) begin
        note($sformatf("%s: die %0d programmed%s pointers, expected %s", what, die, counts, late ? "1 then 1" : "1"));
        if (wrong == "") wrong = $sformatf("die %0d programmed%s pointers", die, counts);
        else wrong = $sformatf("%s, die %0d%s", wrong, die, counts);
      end else if (late) begin
        note($sformatf("%s: die %0d programmed 1 pointer, then the late write alone", what, die));
      end
    end
    if (wrong != "") fail($sformatf("%s: %s", what, wrong));
    log_command.delete();
    log_cycle.delete();
    log_enable = 1'b0;
  endtask

  // Run deadline, one force while every other die holds a unit that is not yet due
  task automatic force_among_open_units();
    string what = "one deadline force among 127 open units";
    int forced_die = 64;
    int start;
    int first_us;
    string early = "";
    int early_count = 0;
    note($sformatf("phase: %s", what));
    wait_settled(drain_timeout(), what);
    configure(2, 2, 63, 63);
    tick_period = 850;
    log_enable = 1'b1;

    // Open the forced unit one microsecond ahead of the others
    wait_tick();
    start = cycle;
    first_us = tb_us;
    wait_tick_offset(10);
    void'(send_write(forced_die));
    wait_count(first_us + 1, what);
    wait_tick_offset(10);
    for (int die = 0; die < DIES; die++) if (die != forced_die) void'(send_write(die));
    wait_intake(400, what);
    for (int die = 0; die < DIES; die++)
      if (die != forced_die && (write_queue[die].size() != 1 || write_queue[die][0].accept_us != first_us + 1))
        fail($sformatf("%s: write to die %0d not accepted in microsecond %0d", what, die, first_us + 1));
    note($sformatf("%s: die %0d due at %0d, the other dies at %0d", what, forced_die, first_us + 2, first_us + 3));

    // Check that the force closed its own unit alone
    wait_count(first_us + 3, what);
    if (program_counts(forced_die, start) != " 1")
      fail($sformatf("%s: die %0d programmed%s pointers in its deadline microsecond, expected 1", what, forced_die,
                     program_counts(forced_die, start)));
    for (int die = 0; die < DIES; die++)
      if (die != forced_die && program_counts(die, start) != "") begin
        note($sformatf("%s: die %0d programmed a microsecond ahead of its deadline", what, die));
        early = {early, $sformatf(" %0d", die)};
        early_count++;
      end
    if (early_count == 1)
      fail($sformatf("%s: the force of die %0d also programmed die%s ahead of its deadline", what, forced_die, early));
    else if (early_count > 1)
      fail($sformatf("%s: the force of die %0d also programmed dies%s ahead of their deadline", what, forced_die, early));
    note($sformatf("%s: only die %0d programmed in microsecond %0d", what, forced_die, first_us + 2));
    wait_settled(drain_timeout(), what);
    log_command.delete();
    log_cycle.delete();
    log_enable = 1'b0;
  endtask

  // Run deadline, a write to the die in the cycles around its deadline force. The sequencer is
  // idle, so the forced PROGRAM issues a fixed number of cycles after the tick.
  task automatic force_meets_write();
    string what = "write into the deadline force";
    int die = 100;
    int issue_offset;
    int joined = 0;
    int missed = 0;
    int start;
    int first_us;
    note($sformatf("phase: %s", what));
    wait_settled(drain_timeout(), what);
    configure(2, 2, 63, 63);
    tick_period = 850;
    log_enable = 1'b1;

    // Time the force with a lone write
    wait_tick();
    first_us = tb_us;
    wait_tick_offset(10);
    void'(send_write(die));
    wait_program_issued(die, program_issue_cycle[die], 4 * tick_period, what);
    issue_offset = program_issue_offset[die];
    if (program_issue_us[die] != first_us + 2)
      fail($sformatf("%s: lone write to die %0d programmed in microsecond %0d, deadline %0d", what, die,
                     program_issue_us[die], first_us + 2));
    note($sformatf("%s: lone write to die %0d programmed at tick +%0d of its deadline microsecond", what, die, issue_offset));
    wait_settled(drain_timeout(), what);

    // Sweep the second write from 18 to 6 cycles ahead of the lone write's PROGRAM
    for (int offset = issue_offset - 18; offset <= issue_offset - 6 && !failed; offset++) begin
      string counts;
      wait_tick();
      start = cycle;
      first_us = tb_us;
      wait_tick_offset(10);
      void'(send_write(die));

      // Send the second write into the force and the third after the next tick
      wait_count(first_us + 2, what);
      wait_tick_offset(offset);
      void'(send_write(die));
      wait_count(first_us + 3, what);
      if (program_counts(die, start) == "")
        fail($sformatf("%s: second write sent at tick +%0d, die %0d not programmed in its deadline microsecond",
                       what, offset, die));
      wait_tick_offset(70);
      void'(send_write(die));
      wait_settled(drain_timeout(), what);

      // Check that the third write opened a unit of its own
      counts = program_counts(die, start);
      if (counts == " 2 1") joined++;
      else if (counts == " 1 2") missed++;
      else fail($sformatf("%s: second write sent at tick +%0d, die %0d programmed%s pointers, expected 2 then 1 or 1 then 2",
                          what, offset, die, counts));
      note($sformatf("%s: second write sent at tick +%0d, programs of%s pointers", what, offset, counts));
    end
    note($sformatf("%s: second write joined the forced unit at %0d offsets, opened the next one at %0d", what, joined, missed));
    if (joined == 0 || missed == 0) fail($sformatf("%s: the offsets did not straddle the force", what));
    log_command.delete();
    log_cycle.delete();
    log_enable = 1'b0;
  endtask

  task automatic test_deadline();
    int first_us;
    int force_start;
    int deadline = 8;
    logic [63:0] payload;
    time_wrap();
    configure(deadline, 3, 1, 2);
    tick_period = TICK_SPACING;
    program_min = 300;
    program_max = 600;
    take_percent = 80;

    note("phase: hot-die reads against a full unit");
    background = 1'b1;
    fork
      begin
        while (background && !failed) begin
          if (ftl_queue.size() == 0 && read_queue[5].size() < 2) void'(send_read(5));
          wait_cycles(random_range(4, 12));
        end
      end
    join_none
    wait_cycles(200);
    fill_unit(5);
    wait_intake(500, "full unit on die 5");
    first_us = tb_us;
    force_start = program_issue_cycle[5];
    wait_program_issued(5, force_start, (deadline + 2) * tick_period, "hot die");
    if (program_issue_us[5] - first_us > deadline)
      fail($sformatf("hot die 5: program issued %0d us after its unit filled, deadline %0d us",
                     program_issue_us[5] - first_us, deadline));
    wait_cycles(400);
    background = 1'b0;
    wait_reads(4000, "hot die");

    note("phase: writes to an expiring die in every cycle from the force to the last beat");
    wait_tick();
    for (int index = 0; index < 5; index++) void'(send_write(2));
    wait_intake(100, "expiring unit");
    first_us = write_queue[2][0].accept_us;
    while (tb_us < first_us + deadline - 1 && !failed) @(negedge clk);
    ptr_ready_percent = 50;
    force_start = program_issue_cycle[2];
    begin
      int writes_sent = 0;
      int program_seen = 0;
      int stop_cycle = -1;
      while (!failed) begin
        @(negedge clk);
        if (program_seen == 0 && program_issue_cycle[2] > force_start) program_seen = cycle;
        if (program_seen == 0 && writes_sent < 8 && cycle % 25 == 0) begin
          void'(send_write(2));
          writes_sent++;
        end
        if (program_seen != 0 && ftl_queue.size() < 2) void'(send_write(2));
        if (program_seen != 0 && stop_cycle < 0 && burst_done[2]) stop_cycle = cycle + 8;
        if (stop_cycle > 0 && cycle >= stop_cycle) break;
        if (program_seen == 0 && tb_us > first_us + deadline + 4) fail("expiring die 2: no padded program within four us of its deadline");
      end
    end
    ptr_ready_percent = 100;
    wait_intake(1000, "expiring die");
    note($sformatf("die 2: %0d writes pending after the burst", write_queue[2].size()));

    note("phase: program requests around the sweep's visit");
    begin
      string outcome = "";
      int full = 0;
      int padded = 0;
      int counts[16];
      for (int round = 0; round < 2; round++) begin
        wait_tick();
        void'(send_write(1));
        for (int index = 0; index < UNIT_SLOTS - 1; index++)
          for (int trial = 0; trial < 8; trial++) void'(send_write(trial_die(round, trial)));
        wait_intake(1000, "fifteen writes");
        if (write_queue[1][0].accept_us != write_queue[trial_die(round, 7)][0].accept_us)
          fail("probe and trial units opened in different ticks");
        for (int trial = 0; trial < 8; trial++) last_program_count[trial_die(round, trial)] = 0;
        probe_window_writes(1, round, program_issue_cycle[1], (deadline + 4) * tick_period);
        wait_intake(1000, "sixteenth writes");
        wait_us(2);
        for (int trial = 0; trial < 8; trial++) counts[2 * trial + round] = last_program_count[trial_die(round, trial)];
      end
      foreach (counts[ahead]) begin
        if (counts[ahead] == UNIT_SLOTS) full++;
        else if (counts[ahead] == UNIT_SLOTS - 1) padded++;
        outcome = {outcome, $sformatf(" %0d", counts[ahead])};
      end
      note($sformatf("first program counts, sixteenth write 1 to 16 cycles ahead:%s", outcome));
      if (full == 0 || padded == 0) fail("sixteenth writes did not straddle the sweep's visit");
    end

    note("phase: first writes to empty dies around the sweep's visit");
    wait_settled(drain_timeout(), "before first writes");
    wait_us(deadline + 1);
    for (int round = 0; round < 2; round++) begin
      wait_tick();
      void'(send_write(1));
      wait_intake(100, "probe write");
      probe_window_writes(1, round, program_issue_cycle[1], (deadline + 4) * tick_period);
      wait_intake(1000, "first writes");
    end
    wait_us(deadline + 3);
    for (int round = 0; round < 2; round++)
      for (int trial = 0; trial < 8; trial++)
        if (write_queue[trial_die(round, trial)].size() != 0)
          fail($sformatf("die %0d: single write not programmed within its deadline", trial_die(round, trial)));

    deadlines_at_one_tick();
    force_among_open_units();
    force_meets_write();
  endtask

  // Run throttle
  // Fill the pointer queue with ptr_ready low. Six programs are picked in one cycle: one burst starts, four
  // programs queue behind it, and the sixth waits in its channel. A read to that channel waits behind it
  // until the stream moves again.
  task automatic read_behind_blocked_program(int ready_percent, int trial);
    string what = $sformatf("read behind a program blocked on the pointer queue, ptr_ready %0d%%", ready_percent);
    int channels[6];
    int blocked = -1;
    int launched = 0;
    int since;
    int first_beat;
    int release_cycle;
    int issued;
    int sixteenth;
    int thirteenth;
    logic [63:0] payload;
    note($sformatf("phase: %s", what));
    foreach (channels[index]) channels[index] = trial + 2 * index;
    ptr_ready_percent = 0;
    foreach (channels[index]) begin
      seq_hold[channels[index]] = 1'b1;
      for (int die = 4; die < DIES_PER_CHANNEL; die++) void'(send_read(channels[index] * DIES_PER_CHANNEL + die));
    end
    wait_intake(200, what);
    wait_cycles(40);
    foreach (channels[index]) fill_unit(channels[index] * DIES_PER_CHANNEL);
    wait_intake(400, what);
    wait_cycles(40);
    foreach (channels[index]) expect_buffered(channels[index], CREDITS, 0, what);

    // Return one credit to the six channels in one cycle
    since = cycle;
    foreach (channels[index]) release_count[channels[index]] = 1;
    wait_cycles(200);
    foreach (channels[index])
      if (program_issue_cycle[channels[index] * DIES_PER_CHANNEL] > since) launched++;
      else blocked = channels[index];
    if (launched != 5) fail($sformatf("%s: %0d of six programs issued with ptr_ready low, expected 5", what, launched));

    // Give the blocked channel its credits back and queue a read behind its program
    seq_hold[blocked] = 1'b0;
    payload = send_read(blocked * DIES_PER_CHANNEL + 1);
    wait_intake(100, what);
    wait_cycles(500);
    if (issue_cycle_of.exists(payload))
      fail($sformatf("%s: read issued while channel %0d held a program with no room in the pointer queue", what, blocked));
    first_beat = beat_cycle.size();
    release_cycle = cycle + 1;
    ptr_ready_percent = ready_percent;
    wait_issued(payload, 4000, what);
    issued = issue_cycle_of[payload];
    sixteenth = (beat_cycle.size() >= first_beat + 16) ? beat_cycle[first_beat + 15] : issued;
    thirteenth = (beat_cycle.size() >= first_beat + 13) ? beat_cycle[first_beat + 12] : -1;
    note($sformatf("%s: channel %0d, read waited %0d cycles after ptr_ready rose, %0d beats, %0d cycles after the 16th, %0d after the 13th",
                   what, blocked, issued - release_cycle, beat_cycle.size() - first_beat, issued - sixteenth, issued - thirteenth));
    if (issued - sixteenth > BLOCKED_READ_CYCLES)
      fail($sformatf("%s: read issued %0d cycles after the 16th beat, the bound is %0d", what, issued - sixteenth,
                     BLOCKED_READ_CYCLES));
    ptr_ready_percent = 100;
    foreach (channels[index]) seq_hold[channels[index]] = 1'b0;
    wait_settled(drain_timeout(), what);
  endtask

  task automatic test_throttle();
    int deadline;
    int previous_programs;
    logic [31:0] value;
    tick_period = TICK_SPACING;
    program_min = 300;
    program_max = 800;
    take_percent = 80;

    note("phase: 33 writes to die 40 with reads to idle dies on other channels");
    load_case("stripe", 1'b0, 1'b1);
    model_loaded = 1'b0;
    deadline = write_deadline;
    ftl_obey_throttle = 1'b1;
    latency_limit = 8;
    read_accept_wait_limit = 1;
    for (int index = 0; index < 33; index++) void'(send_write(40));
    for (int index = 0; index < 300 && !failed; index++) begin
      int die;
      wait_cycles(random_range(1, 6));
      while (reads_in_flight() && !failed) @(negedge clk);
      do die = random_below(DIES); while (die / DIES_PER_CHANNEL == 5 || !die_quiet(die));
      void'(send_read(die));
    end
    wait_reads(2000, "reads beside die 40");
    latency_limit = 0;
    read_accept_wait_limit = -1;
    if (throttle_high_cycles == 0) fail("ftl_throttle never rose while writes to die 40 were held");
    note($sformatf("ftl_throttle was high for %0d cycles", throttle_high_cycles));
    wait_settled(drain_timeout(), "33 writes");
    ftl_obey_throttle = 1'b0;

    note("phase: 12 writes to each of the 128 dies with the default watermark");
    load_case("stripe", 1'b1, 1'b0);
    previous_programs = programs_issued;
    throttle_must_stay_low = 1'b1;
    wait_intake(4000, "striped writes");
    cfg_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS with only open units");
    while (programs_issued == previous_programs && !failed) @(negedge clk);
    throttle_must_stay_low = 1'b0;
    wait_settled(drain_timeout() + 8000, "striped writes");
    check_model_programs();

    note("phase: a full read queue stops the intake");
    begin
      int start;
      logic [63:0] other;
      seq_hold[9] = 1'b1;
      for (int die = 72; die < 76; die++) void'(send_read(die));
      wait_intake(100, "channel 9 credits");
      wait_cycles(40);
      expect_buffered(9, CREDITS, 0, "channel 9 without credits");
      start = reads_accepted;
      for (int index = 0; index < READ_QUEUE_DEPTH + 2; index++) void'(send_read(76 + index % 4));
      other = send_read(0);
      wait_cycles(60);
      if (reads_accepted - start != READ_QUEUE_DEPTH + 2)
        fail($sformatf("intake took %0d reads for a channel with no credit, expected %0d in its queue and 2 waiting",
                       reads_accepted - start, READ_QUEUE_DEPTH));
      if (ftl_ready !== 1'b0) fail("ftl_ready high while a read waits for a full queue");
      if (accept_cycle_of.exists(other)) fail("read accepted past a read that waits for a full queue");
      release_count[9] = 2;
      wait_issued(other, 100, "read behind a full queue");
      seq_hold[9] = 1'b0;
      wait_reads(2000, "full queue");
    end

    note("phase: writes while their bank is streamed");
    ptr_ready_percent = 30;
    fill_unit(16);
    previous_programs = program_issue_cycle[16];
    wait_program_issued(16, previous_programs, 2000, "program on die 16");
    for (int index = 0; index < UNIT_SLOTS; index++) begin
      void'(send_write(8));
      void'(send_write(24));
      void'(send_write(8));
    end
    fill_unit(0);
    wait_intake(2000, "writes to bank 0");
    ptr_ready_percent = 100;
    wait_settled(drain_timeout(), "streamed banks");

    note("phase: writes to other dies pass a full write-hold queue");
    begin
      logic [63:0] payload;
      read_time_fixed[40] = 3000;
      payload = send_read(40);
      wait_issued(payload, 200, "long read on die 40");
      fill_unit(40);
      for (int index = 0; index < 4; index++) void'(send_write(40));
      wait_intake(200, "four held writes");
      wait_cycles(20);
      if (ftl_throttle !== 1'b1) fail("ftl_throttle low with four writes held for die 40");
      read_accept_wait_limit = 2;
      write_accept_wait_limit = 2;
      for (int index = 0; index < 8; index++) begin
        void'(send_write(41 + index));
        void'(send_read(64 + 9 * index));
      end
      wait_intake(200, "writes past the hold queue");
      read_accept_wait_limit = -1;
      write_accept_wait_limit = -1;
      wait_settled(drain_timeout() + 4000, "held writes of die 40");
      read_time_fixed[40] = 0;
    end

    read_behind_blocked_program(100, 0);
    read_behind_blocked_program(40, 1);
  endtask

  // Run credits
  task automatic expect_buffered(int channel, int commands, int pending, string what);
    if (seq_buffer[channel].size() != commands || pending_reads_in_channel(channel) != pending)
      fail($sformatf("%s: channel %0d holds %0d commands with %0d reads pending, expected %0d and %0d",
                     what, channel, seq_buffer[channel].size(), pending_reads_in_channel(channel), commands, pending));
  endtask

  task automatic test_credits();
    configure(20, 10, 4, 8);
    tick_period = TICK_SPACING;
    take_percent = 60;

    note("phase: back-to-back credit returns and events while channel 3 is idle");
    seq_hold[3] = 1'b1;
    for (int die = 24; die < 28; die++) begin
      read_time_fixed[die] = 40;
      void'(send_read(die));
    end
    wait_intake(100, "four reads");
    wait_cycles(60);
    expect_buffered(3, 4, 0, "four reads held");
    wait_cycles(400);
    release_count[3] = 4;
    wait_cycles(300);
    expect_buffered(3, 0, 0, "four reads released");
    if (!reads_settled()) fail("reads on channel 3 not done after the release");

    note("phase: credit count of channel 3 after the returns");
    for (int die = 24; die < 32; die++) void'(send_read(die));
    wait_intake(100, "eight reads");
    wait_cycles(60);
    expect_buffered(3, 4, 4, "eight reads, four credits");
    release_count[3] = 1;
    wait_cycles(60);
    expect_buffered(3, 4, 3, "one credit returned");
    release_count[3] = 2;
    wait_cycles(60);
    expect_buffered(3, 4, 1, "two credits returned back to back");
    seq_hold[3] = 1'b0;
    wait_reads(1000, "channel 3");
    for (int die = 24; die < 28; die++) read_time_fixed[die] = 0;

    note("phase: credit returns above four are dropped");
    credit_inject[5] = 1'b1;
    wait_cycles(1);
    credit_inject[5] = 1'b1;
    wait_cycles(1);
    credit_inject[5] = 1'b1;
    wait_cycles(20);
    seq_hold[5] = 1'b1;
    for (int die = 40; die < 46; die++) void'(send_read(die));
    wait_intake(100, "six reads");
    wait_cycles(60);
    expect_buffered(5, 4, 2, "after extra returns");
    seq_hold[5] = 1'b0;
    wait_reads(1000, "channel 5");

    note("phase: credit return and pick in one cycle");
    take_percent = 100;
    read_min = 4;
    read_max = 8;
    for (int index = 0; index < 64; index++) void'(send_read(48 + index % 8));
    wait_reads(4000, "channel 6 stream");
    read_min = 20;
    read_max = 60;
    take_percent = 60;

    note("phase: back-to-back READ_DONE events for all dies of channel 7");
    take_percent = 100;
    seq_hold[7] = 1'b1;
    for (int die = 56; die < 64; die++) read_time_fixed[die] = 30;
    for (int die = 56; die < 60; die++) void'(send_read(die));
    wait_intake(100, "channel 7");
    wait_cycles(200);
    release_count[7] = 4;
    wait_cycles(2);
    for (int die = 60; die < 64; die++) void'(send_read(die));
    wait_cycles(300);
    seq_hold[7] = 1'b0;
    wait_reads(1000, "channel 7 first reads");
    for (int die = 56; die < 64; die++) void'(send_read(die));
    wait_reads(1000, "channel 7 second reads");
    for (int die = 56; die < 64; die++) read_time_fixed[die] = 0;

    note("phase: back-to-back PROGRAM_DONE events on channel 8");
    for (int die = 64; die < 68; die++) begin
      program_time_fixed[die] = 600 - (die - 64) * 20;
      fill_unit(die);
    end
    wait_settled(6000, "channel 8 programs");
    for (int die = 64; die < 68; die++) begin
      program_time_fixed[die] = 0;
      void'(send_read(die));
    end
    wait_reads(1000, "channel 8 reads");
    take_percent = 60;

    note("phase: every read queue full, then drained in order");
    begin
      hold_all(1'b1);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int die = 0; die < 4; die++) void'(send_read(channel * DIES_PER_CHANNEL + die));
      wait_intake(400, "credits of every channel");
      wait_cycles(60);
      read_accept_wait_limit = 2;
      for (int index = 0; index < READ_QUEUE_DEPTH; index++)
        for (int channel = 0; channel < CHANNELS; channel++)
          void'(send_read(channel * DIES_PER_CHANNEL + 4 + index % 4));
      wait_intake(600, "full read queues");
      read_accept_wait_limit = -1;
      wait_cycles(40);
      for (int channel = 0; channel < CHANNELS; channel++)
        expect_buffered(channel, CREDITS, READ_QUEUE_DEPTH, "full read queue");
      hold_all(1'b0);
      wait_reads(6000, "full read queues");
    end
  endtask

  // Run registers
  task automatic test_registers();
    int count;
    logic [31:0] value;
    logic [63:0] payload;
    tick_period = TICK_SPACING;

    note("phase: reset values and read/write behaviour from the model's vectors");
    foreach (case_vectors[index]) case_vectors[index] = '0;
    $readmemh("tests/cases/registers_vectors.hex", case_vectors);
    count = int'(case_vectors[0]);
    if (count == 0) fail("register vectors did not load");
    for (int index = 1; index <= count && !failed; index++) begin
      logic [107:0] vector = case_vectors[index];
      if (vector[107:104] == 4'd2) begin
        cfg_write(vector[103:96], vector[95:64]);
      end else if (vector[107:104] == 4'd1) begin
        cfg_expect(vector[103:96], vector[63:32], vector[31:0], $sformatf("register vector %0d", index));
      end else begin
        fail($sformatf("register vector %0d has kind %0d", index, vector[107:104]));
      end
    end
    note($sformatf("%0d register accesses done", count));

    note("phase: counters after the model's traffic and events");
    load_case("registers", 1'b1, 1'b1);
    foreach (case_events[index]) case_events[index] = '0;
    $readmemh("tests/cases/registers_events.hex", case_events);
    wait_settled(drain_timeout(), "model traffic");
    for (int index = 1; index <= int'(case_events[0]); index++) inject_event(case_events[index]);
    wait_cycles(40);
    check_model_counts();

    note("phase: unexpected events for busy dies change nothing");
    read_time_fixed[44] = 300;
    program_time_fixed[45] = 800;
    fill_unit(45);
    wait_view(45, VIEW_PROGRAMMING, 2000, "program on die 45");
    payload = send_read(44);
    wait_issued(payload, 100, "long read on die 44");
    wait_cycles(20);
    inject_event(status_event(EV_PROGRAM_DONE, 44, 1'b0));
    inject_event(status_event(EV_PROGRAM_STARTED, 44, 1'b0));
    inject_event(status_event(EV_SUSPEND_ACK, 44, 1'b1));
    inject_event(status_event(EV_SUSPEND_ACK, 44, 1'b0));
    inject_event(status_event(EV_READ_DONE, 45, 1'b0));
    inject_event(status_event(EV_PROGRAM_STARTED, 45, 1'b0));
    inject_event(status_event(EV_SUSPEND_ACK, 45, 1'b0));
    wait_cycles(10);
    void'(send_read(44));
    void'(send_read(45));
    wait_settled(drain_timeout(), "busy dies");
    read_time_fixed[44] = 0;
    program_time_fixed[45] = 0;

    note("phase: microsecond count");
    wait_us(5);
    check_time_register();
    cfg_write(REG_TIME_US, 32'hFFFFFFFF);
    check_time_register();

    note("phase: STATUS and the store watermark");
    cfg_write(REG_WRITE_DEADLINE, 6);
    seq_hold[3] = 1'b1;
    for (int die = 26; die < 30; die++) void'(send_read(die));
    wait_intake(100, "held reads");
    wait_cycles(40);
    fill_unit(24);
    fill_unit(25);
    wait_intake(200, "two full units");
    wait_cycles(40);
    cfg_expect(REG_STATUS, 32'h00200000, 32'hFFFFFFFF, "STATUS with two closed units");
    if (ftl_throttle !== 1'b0) fail("ftl_throttle high below the watermark");
    cfg_write(REG_STORE_WATERMARK, 32);
    wait_cycles(4);
    if (ftl_throttle !== 1'b1) fail("ftl_throttle low with 32 closed pointers and a watermark of 32");
    cfg_expect(REG_STATUS, 32'h00200001, 32'hFFFFFFFF, "STATUS at the watermark");
    cfg_write(REG_STORE_WATERMARK, 33);
    wait_cycles(4);
    if (ftl_throttle !== 1'b0) fail("ftl_throttle high with 32 closed pointers and a watermark of 33");
    void'(send_write(24));
    wait_intake(100, "held write");
    wait_cycles(10);
    if (ftl_throttle !== 1'b1) fail("ftl_throttle low with a write in the hold queue");
    cfg_expect(REG_STATUS, 32'h00200003, 32'hFFFFFFFF, "STATUS with a held write");
    seq_hold[3] = 1'b0;
    wait_settled(drain_timeout(), "held units");
    cfg_write(REG_STORE_WATERMARK, RESET_STORE_WATERMARK);
    event_storm();
  endtask

  // Send an unexpected event in every cycle, first across all channels, then to one channel. Each event
  // waits in the status queue until its channel's clock runs, and each must count in EVENT_ERRORS: an
  // overflow of the queue would drop events and leave the count short.
  task automatic event_storm();
    logic [31:0] count_before;
    logic [31:0] count_after;
    int sent = 0;
    note("phase: unexpected status events in consecutive cycles");
    wait_settled(drain_timeout(), "before the event storm");
    wait_cycles(40);
    cfg_read(REG_EVENT_ERRORS, count_before);
    for (int index = 0; index < 64; index++) inject_event(status_event(4'(index % 4), 7'((index * 9) % DIES), 1'b0));
    for (int index = 0; index < 32; index++) inject_event(status_event(4'(index % 4), 7'(88 + index % 8), 1'b0));
    sent = 96;
    wait_cycles(sent + 40);
    cfg_read(REG_EVENT_ERRORS, count_after);
    note($sformatf("%0d events in consecutive cycles, EVENT_ERRORS rose by %0d", sent, count_after - count_before));
    if (count_after - count_before != sent)
      fail($sformatf("status queue: %0d events sent in consecutive cycles, EVENT_ERRORS rose by %0d", sent, count_after - count_before));
  endtask

  // Run reset_core
  task automatic mixed_traffic(int count);
    for (int index = 0; index < count; index++) begin
      int die = random_below(DIES);
      if (random_below(4) == 0) void'(send_write(die % 24 + 8));
      else void'(send_read(die));
    end
  endtask

  task automatic test_reset_core();
    logic [63:0] payload;
    int start;
    string first_order;
    string second_order;
    configure(6, 4, 1, 2);
    tick_period = TICK_SPACING;
    program_min = 600;
    program_max = 1200;

    note("phase: traffic with commands held and a burst in flight");
    seq_hold[2] = 1'b1;
    ptr_ready_percent = 40;
    iss_ready_percent = 85;
    fill_unit(9);
    fill_unit(10);
    for (int index = 0; index < 3; index++) void'(send_write(11));
    for (int die = 16; die < 24; die++) void'(send_read(die));
    mixed_traffic(60);
    start = cycle;
    while (!(burst_queue.size() > 0 && beat_index >= 5 && beat_index <= 10) && !failed) begin
      @(negedge clk);
      if (cycle - start > 4000) fail("no burst in flight to cut");
    end
    note($sformatf("phase: core reset at beat %0d of a burst of die %0d", beat_index, burst_queue[0].die));
    cfg_background_done = 1'b0;
    rst_n_next = 1'b0;
    wait_cycles(4);
    reset_noise = 1'b1;
    cfg_timeout = 400;
    fork
      begin
        logic [31:0] value;
        cfg_read(REG_WRITE_DEADLINE, value);
        cfg_background_value = value;
        cfg_background_done = 1'b1;
      end
    join_none
    wait_cycles(80);
    if (cfg_background_done) fail("register access acknowledged during core reset");
    reset_noise = 1'b0;
    wait_cycles(2);
    payload = send_read(17);
    latency_limit = 8;
    rst_n_next = 1'b1;
    wait_issued(payload, 100, "first read after core reset");
    if (accept_cycle_of[payload] != ftl_ready_rise_cycle)
      fail($sformatf("first read accepted at cycle %0d, ftl_ready rose at %0d", accept_cycle_of[payload], ftl_ready_rise_cycle));
    note($sformatf("ftl_ready rose %0d cycles after rst_n", ftl_ready_rise_cycle - reset_release_cycle));
    while (!cfg_background_done && !failed) @(negedge clk);
    cfg_timeout = 200;
    if (cfg_background_value != RESET_WRITE_DEADLINE)
      fail($sformatf("WRITE_DEADLINE reads %0d after core reset", cfg_background_value));
    wait_reads(200, "first read");

    note("phase: state after the core reset");
    ptr_ready_percent = 100;
    iss_ready_percent = 100;
    cfg_expect(REG_READ_STARVE, RESET_READ_STARVE, 32'hFFFFFFFF, "READ_STARVE after core reset");
    cfg_expect(REG_PAD_POINTER_LO, 0, 32'hFFFFFFFF, "PAD_POINTER_LO after core reset");
    cfg_expect(REG_STATUS, 0, 32'hFFFFFFFF, "STATUS after core reset");
    for (int die = 8; die < 24; die++) begin
      payload = send_read(die);
      wait_issued(payload, 100, "read to a die busy before the reset");
      wait_reads(200, "die busy before the reset");
    end
    latency_limit = 0;
    configure(6, 4, 1, 2);
    fill_unit(9);
    fill_unit(11, 5);
    wait_settled(drain_timeout(), "programs after core reset");
    prove_credits("after core reset");

    note("phase: core reset with the issue port stalled and a write first after it");
    iss_ready_percent = 0;
    seq_hold[4] = 1'b1;
    mixed_traffic(40);
    wait_intake(2000, "stalled traffic");
    wait_cycles(20);
    if (!iss_valid) fail("issue port not holding a command before the second reset");
    core_reset(12, 1'b0);
    iss_ready_percent = 100;
    seq_hold[4] = 1'b0;
    configure(6, 4, 1, 2);
    fill_unit(12);
    wait_settled(drain_timeout(), "after the second reset");

    // The pulses come before ftl_ready rises and while every credit is home, so the block ignores or drops
    // them, and channel 7 must still stop at four commands.
    note("phase: credit pulses on channel 7 until ftl_ready rises, then five reads to channel 7");
    rst_n_next = 1'b0;
    wait_cycles(10);
    seq_hold[7] = 1'b1;
    for (int die = 56; die < 61; die++) void'(send_read(die));
    credit_until_ready[7] = 1'b1;
    rst_n_next = 1'b1;
    wait_intake(100, "reads to channel 7 after core reset");
    wait_cycles(60);
    expect_buffered(7, CREDITS, 1, "credit pulses before ftl_ready rose");
    seq_hold[7] = 1'b0;
    wait_reads(1000, "channel 7 after core reset");

    note("phase: issue order after core resets that follow different traffic");
    order_after_reset(3, first_order);
    order_after_reset(12, second_order);
    note($sformatf("channel order after the resets:%s, and%s", first_order, second_order));
    if (first_order != second_order)
      fail($sformatf("issue order after a core reset depends on the traffic before it:%s against%s",
                     first_order, second_order));

    reads_cut_by_reset();
  endtask

  // Issue the last command before an idle core reset on one channel, then send a read to each of
  // channels 0 to 7 as the reset ends and return the channels in issue order. The reads arrive back
  // to back, so the arbiter takes its first pick among several channels.
  task automatic order_after_reset(int last_channel, output string order);
    logic [63:0] payload;
    iss_ready_percent = 100;
    wait_settled(drain_timeout(), "traffic before the reset");
    payload = send_read(last_channel * DIES_PER_CHANNEL + 3);
    wait_issued(payload, 100, "last read before the reset");
    wait_reads(400, "last read before the reset");
    wait_cycles(40);

    // reset while idle, with reads queued for the release
    rst_n_next = 1'b0;
    wait_cycles(10);
    hold_all(1'b1);
    log_command.delete();
    log_cycle.delete();
    log_enable = 1'b1;
    for (int channel = 0; channel < 8; channel++) void'(send_read(channel * DIES_PER_CHANNEL + 1));
    rst_n_next = 1'b1;
    wait_intake(100, "reads after the reset");
    wait_cycles(40);
    log_enable = 1'b0;

    // record the channel order
    order = "";
    foreach (log_command[index]) order = {order, $sformatf(" %0d", int'(log_command[index][92:86]) / DIES_PER_CHANNEL)};
    if (log_command.size() != 8)
      fail($sformatf("%0d commands issued for 8 reads after the reset", log_command.size()));
    log_command.delete();
    log_cycle.delete();
    hold_all(1'b0);
    wait_reads(1000, "reads after the reset");
  endtask

  // Read a register with rst_n pulled low a number of clk cycles after cfg_req rises. The read must
  // return the value from before the reset or the one after it. The value and the acknowledge's
  // distance from the end of the reset, in cfg_clk cycles, are returned.
  task automatic cut_register_read(input string name, input logic [7:0] address, input logic [31:0] earlier,
                                   input logic [31:0] reset_value, input int delay, input int length,
                                   output logic [31:0] value, output real ack_after);
    string what = $sformatf("read of %s cut by rst_n low from %0d cycles after cfg_req for %0d cycles",
                            name, delay, length);
    realtime release_ns = 0.0;
    realtime ack_ns = 0.0;
    value = '0;
    @(negedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= address;
    fork
      begin
        repeat (delay) @(negedge clk);
        rst_n_next = 1'b0;
        repeat (length) @(negedge clk);
        rst_n_next = 1'b1;
        wait (rst_n === 1'b1);
        release_ns = $realtime;
      end
      begin
        int waited = 0;
        while (cfg_ack !== 1'b1 && !failed) begin
          @(posedge cfg_clk);
          waited++;
          if (waited > cfg_timeout) fail($sformatf("%s: cfg_ack did not rise", what));
        end
        ack_ns = $realtime;
        value = cfg_rdata;
        @(negedge cfg_clk);
        cfg_req <= 1'b0;
        waited = 0;
        while (cfg_ack !== 1'b0 && !failed) begin
          @(posedge cfg_clk);
          waited++;
          if (waited > cfg_timeout) fail($sformatf("%s: cfg_ack did not fall", what));
        end
      end
    join
    ack_after = (ack_ns - release_ns) / cfg_period_ns;

    // Check the value and the acknowledge
    if (value !== earlier && value !== reset_value)
      fail($sformatf("%s: reads %h, expected %h from before the reset or %h after it", what, value, earlier, reset_value));
    if (earlier != reset_value && value === reset_value && ack_after < 0.0)
      fail($sformatf("%s: read the value after the reset, acknowledged %0.1f cfg_clk cycles before rst_n rose",
                     what, -ack_after));
    if (ack_after > RESET_TO_ACK_CFG_CYCLES)
      fail($sformatf("%s: cfg_ack rose %0.1f cfg_clk cycles after rst_n, the bound is %0d", what, ack_after,
                     RESET_TO_ACK_CFG_CYCLES));
  endtask

  // Sweep the start of the core reset over every clk cycle of a register read, each with a random length
  task automatic reads_cut_by_reset();
    logic [7:0] addresses[3] = '{REG_WRITE_DEADLINE, REG_WRITE_DEADLINE, REG_ID};
    logic [31:0] written = 32'h450d;
    real latest = -1000.0;
    note("phase: register reads cut by a core reset");
    for (int delay = 0; delay <= 40 && !failed; delay++) begin
      string seen = "";
      foreach (addresses[trial]) begin
        logic [31:0] value;
        real ack_after;
        int length = random_range(3, 40);
        if (addresses[trial] == REG_ID) begin
          cut_register_read("ID", REG_ID, ID_VALUE, ID_VALUE, delay, length, value, ack_after);
        end else begin
          cfg_write(REG_WRITE_DEADLINE, written);
          cut_register_read("WRITE_DEADLINE", REG_WRITE_DEADLINE, written, RESET_WRITE_DEADLINE, delay, length, value, ack_after);
        end
        if (ack_after > latest) latest = ack_after;
        if (seen != "") seen = {seen, ","};
        seen = {seen, $sformatf(" %h (%0d cycles low, ack %0.1f)", value, length, ack_after)};
      end
      cfg_expect(REG_WRITE_DEADLINE, RESET_WRITE_DEADLINE, 32'hFFFFFFFF,
                 $sformatf("next access after the reads cut from %0d cycles after cfg_req", delay));
      note($sformatf("rst_n low from %0d cycles after cfg_req, reads of%s", delay, seen));
    end
    note($sformatf("latest cfg_ack %0.1f cfg_clk cycles after rst_n rose", latest));

    // Reset once more for longer than four cycles, since a shorter reset leaves the port checks off
    core_reset(12, 1'b0);
    wait_cycles(20);
  endtask

  // Run reset_cfg
  task automatic cfg_reset_pulse(int cycles);
    logic ack_before = cfg_ack;
    string seen = "";
    cfg_req <= 1'b0;
    cfg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge cfg_clk);
      seen = {seen, $sformatf(" %b", cfg_ack)};

      // Check that the reset passes its synchroniser. An acknowledge that was high cannot fall at the
      // first cfg_clk edge of the reset.
      if (edge_count == 2 && ack_before === 1'b1 && cfg_ack !== 1'b1)
        fail("cfg_ack fell at the first cfg_clk edge after cfg_rst_n fell");
      if (edge_count >= 4 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
        fail($sformatf("cfg_ack %b, cfg_rdata %h during the register port reset", cfg_ack, cfg_rdata));
    end
    note($sformatf("cfg_ack at the edges of the register port reset:%s", seen));
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_reset_cfg();
    int accepted_before;
    logic [31:0] value;
    configure(10, 6, 2, 4);
    cfg_write(REG_STORE_WATERMARK, 1000);
    tick_period = TICK_SPACING;
    iss_ready_percent = 85;
    ptr_ready_percent = 70;

    note("phase: background traffic");
    background = 1'b1;
    fork
      begin
        while (background && !failed) begin
          if (ftl_queue.size() < 4) mixed_traffic(1);
          wait_cycles(random_range(1, 6));
        end
      end
    join_none
    wait_cycles(300);

    note("phase: register port reset during a write");
    @(negedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= REG_PAD_POINTER_LO;
    cfg_wdata <= 32'hC0FFEE00;
    @(negedge cfg_clk);
    accepted_before = reads_accepted + writes_accepted;
    cfg_reset_pulse(6);
    cfg_expect(REG_READ_STARVE, 2, 32'hFFFFFFFF, "first access after the register port reset", 1'b1);
    if (reads_accepted + writes_accepted == accepted_before) fail("core stopped during the register port reset");
    cfg_read(REG_PAD_POINTER_LO, value);
    if (value != pad_pointer_lo && value != 32'hC0FFEE00)
      fail($sformatf("PAD_POINTER_LO reads %h after a write cut by reset", value));
    pad_pointer_lo = value;
    cfg_expect(REG_WRITE_DEADLINE, 10, 32'hFFFFFFFF, "WRITE_DEADLINE kept");
    cfg_expect(REG_PROGRAM_AGE, 6, 32'hFFFFFFFF, "PROGRAM_AGE kept");
    cfg_expect(REG_READ_SUSPEND, 4, 32'hFFFFFFFF, "READ_SUSPEND kept");
    cfg_expect(REG_STORE_WATERMARK, 1000, 32'hFFFFFFFF, "STORE_WATERMARK kept");
    cfg_expect(REG_PAD_POINTER_HI, pad_pointer_hi, 32'hFFFFFFFF, "PAD_POINTER_HI kept");

    note("phase: register port reset while cfg_ack is high");
    @(negedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= REG_ID;
    begin
      int waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > cfg_timeout) fail("cfg_ack did not rise");
      end while (cfg_ack !== 1'b1 && !failed);
    end
    if (cfg_rdata !== ID_VALUE) fail($sformatf("ID reads %h", cfg_rdata));
    @(negedge cfg_clk);
    cfg_reset_pulse(4);
    cfg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID in the first cycle after the register port reset", 1'b1);

    note("phase: register port reset while idle");
    wait_cycles(100);
    @(negedge cfg_clk);
    cfg_reset_pulse(3);
    begin
      logic [31:0] unused;
      cfg_access(1'b1, REG_READ_STARVE, 3, unused, 1'b1);
    end
    cfg_expect(REG_READ_STARVE, 3, 32'hFFFFFFFF, "write in the first cycle after the register port reset");
    check_time_register();

    wait_cycles(300);
    background = 1'b0;
    wait_cycles(10);
  endtask

  // Run idle
  task automatic test_idle();
    int idle_start;
    real quiet_start_ns;
    int deadline = 4;
    logic [63:0] payload;
    configure(deadline, 3, 2, 4);
    tick_period = TICK_SPACING;
    take_percent = 100;

    note("phase: commands held on 15 channels, a program running, a unit open");
    program_time_fixed[100] = 1200;
    fill_unit(100);
    wait_view(100, VIEW_PROGRAMMING, 2000, "program on die 100");
    for (int channel = 0; channel < 15; channel++) seq_hold[channel] = 1'b1;
    for (int channel = 0; channel < 15; channel++)
      for (int die = 0; die < 4; die++) begin
        read_time_fixed[channel * DIES_PER_CHANNEL + die] = 30;
        void'(send_read(channel * DIES_PER_CHANNEL + die));
      end
    for (int index = 0; index < 3; index++) void'(send_write(121));
    wait_intake(500, "held reads");
    wait_cycles(40);
    for (int channel = 0; channel < 15; channel++)
      if (channel != 12) expect_buffered(channel, 4, 0, "before the idle stretch");

    note("phase: idle stretch with credits, events and ticks arriving");
    idle_start = cycle;
    wait_cycles(800);
    for (int channel = 0; channel < 15; channel++) release_count[channel] = 4;
    wait_cycles(1400);
    for (int channel = 0; channel < 15; channel++) seq_hold[channel] = 1'b0;
    if (program_issue_cycle[121] < idle_start) fail("padded program of die 121 not issued during the idle stretch");
    if (view[100] != VIEW_DONE_IDLE && view[100] != VIEW_IDLE) fail("program on die 100 did not end during the idle stretch");
    wait_settled(drain_timeout(), "idle stretch");
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 0;

    note("phase: quiet stretch, clocks and ticks running with no command");
    quiet_start_ns = $realtime;
    wait_cycles(1000);
    $display("FIGURE idle_window_start_ns %0.1f", quiet_start_ns);
    $display("FIGURE idle_window_end_ns %0.1f", $realtime);

    note("phase: traffic after the idle stretch");
    check_time_register();
    latency_limit = 8;
    foreach (seq_hold[channel]) begin
      payload = send_read(channel * DIES_PER_CHANNEL + 2);
      wait_issued(payload, 100, "read after the idle stretch");
    end
    payload = send_read(100);
    wait_issued(payload, 100, "read to die 100 after its program");
    wait_reads(400, "reads after the idle stretch");
    latency_limit = 0;

    note("phase: a lone program waits for its die to finish a read, on every die");
    for (int die = 0; die < DIES; die++) begin
      int since = program_issue_cycle[die];
      read_time_fixed[die] = 60;
      program_time_fixed[die] = 20;
      payload = send_read(die);
      fill_unit(die);
      wait_program_issued(die, since, 400, "lone program");
      if (!issue_cycle_of.exists(payload) || issue_cycle_of[payload] > program_issue_cycle[die])
        fail($sformatf("PROGRAM to die %0d issued ahead of a read that was waiting for the idle die", die));
      read_time_fixed[die] = 0;
      program_time_fixed[die] = 0;
    end
    wait_settled(drain_timeout(), "lone programs");
    take_percent = 60;
  endtask

  // Run order
  task automatic expect_next_read(int channel, int die, string what);
    expect_next_command(channel, die, CMD_READ, what);
  endtask

  // Release one credit on every channel and check the die of each channel's next command
  task automatic expect_channel_reads(int die_of[CHANNELS], string what);
    bit seen[CHANNELS];
    int remaining = CHANNELS;
    int logged = log_command.size();
    int start = cycle;
    foreach (seen[channel]) begin
      seen[channel] = 1'b0;
      release_count[channel] = 1;
    end
    while (remaining > 0 && !failed) begin
      @(negedge clk);
      while (logged < log_command.size()) begin
        int die = int'(log_command[logged][92:86]);
        int channel = die / DIES_PER_CHANNEL;
        if (seen[channel])
          fail($sformatf("%s: channel %0d issued a second command with one credit returned", what, channel));
        else if (die != die_of[channel])
          fail($sformatf("%s: channel %0d issued a %s to die %0d, expected the read to die %0d", what, channel,
                         command_name(log_command[logged][95:93]), die, die_of[channel]));
        seen[channel] = 1'b1;
        remaining--;
        logged++;
      end
      if (cycle - start > 300) fail($sformatf("%s: %0d channels issued nothing", what, remaining));
    end
  endtask

  // Leave the youngest read of every channel in entry 0, below three older ones
  task automatic rank_round(bit starved, string what);
    int die_of[CHANNELS];
    note($sformatf("phase: %s", what));
    hold_all(1'b1);
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 30;
    for (int index = 0; index < 4; index++)
      for (int channel = 0; channel < CHANNELS; channel++) void'(send_read(channel * DIES_PER_CHANNEL + index));
    wait_intake(400, what);
    wait_cycles(60);
    for (int channel = 0; channel < CHANNELS; channel++) expect_buffered(channel, CREDITS, 0, what);

    // Fill entries 0 to 3 with reads to dies 4 to 7, oldest first
    for (int index = 4; index < 8; index++)
      for (int channel = 0; channel < CHANNELS; channel++) void'(send_read(channel * DIES_PER_CHANNEL + index));
    wait_intake(400, what);
    wait_cycles(30);
    foreach (die_of[channel]) die_of[channel] = channel * DIES_PER_CHANNEL + 4;
    expect_channel_reads(die_of, {what, ", first pick"});

    // Put a new read into the freed entry 0 once die 0 is idle again
    wait_cycles(120);
    for (int channel = 0; channel < CHANNELS; channel++) void'(send_read(channel * DIES_PER_CHANNEL));
    wait_intake(400, what);
    if (starved) wait_us(read_starve + 1);
    else wait_cycles(30);
    for (int index = 5; index < 9; index++) begin
      foreach (die_of[channel]) die_of[channel] = channel * DIES_PER_CHANNEL + index % 8;
      expect_channel_reads(die_of, $sformatf("%s, pick %0d", what, index - 3));
    end
    hold_all(1'b0);
    wait_reads(2000, what);
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 0;
  endtask

  function automatic int oldest_read_die(int channel);
    int oldest = -1;
    for (int die = channel * DIES_PER_CHANNEL; die < (channel + 1) * DIES_PER_CHANNEL; die++)
      if (read_queue[die].size() != 0 && (oldest < 0 || read_queue[die][0].accept_cycle < read_queue[oldest][0].accept_cycle))
        oldest = die;
    return oldest;
  endfunction

  // Keep every read queue full and take one read at a time, so that the oldest entry walks through all 12
  // entries. Three commands stay at the front of each sequencer buffer, so their dies take no reads, and the
  // one free credit comes back only after its read has ended, so every queued read is eligible at each pick.
  task automatic rotate_queues(bit starved, string what);
    int die_of[CHANNELS];
    int serial_of[CHANNELS];
    note($sformatf("phase: %s", what));
    hold_all(1'b1);
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 30;
    for (int index = 5; index < 8; index++)
      for (int channel = 0; channel < CHANNELS; channel++) void'(send_read(channel * DIES_PER_CHANNEL + index));
    wait_intake(400, what);
    wait_cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_buffered(channel, CREDITS - 1, 0, what);
      keep_front[channel] = CREDITS - 1;
      late_credit[channel] = 1'b1;
      serial_of[channel] = 0;
    end

    // Fill the queues behind one read that takes the free credit
    for (int index = 0; index <= READ_QUEUE_DEPTH; index++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        void'(send_read(channel * DIES_PER_CHANNEL + serial_of[channel] % 5));
        serial_of[channel]++;
      end
    wait_intake(600, what);
    wait_cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) expect_buffered(channel, CREDITS, READ_QUEUE_DEPTH, what);

    for (int step = 0; step < READ_QUEUE_DEPTH + 2; step++) begin
      if (starved) wait_us(read_starve + 1);
      foreach (die_of[channel]) die_of[channel] = oldest_read_die(channel);
      expect_channel_reads(die_of, $sformatf("%s, step %0d", what, step));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        void'(send_read(channel * DIES_PER_CHANNEL + serial_of[channel] % 5));
        serial_of[channel]++;
      end
      wait_intake(400, what);
      wait_cycles(10);
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      keep_front[channel] = 0;
      late_credit[channel] = 1'b0;
    end
    hold_all(1'b0);
    wait_reads(4000, what);
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 0;
  endtask

  function automatic int first_logged(int die, logic [2:0] opcode, int since);
    for (int index = 0; index < log_command.size(); index++)
      if (log_cycle[index] > since && int'(log_command[index][92:86]) == die && log_command[index][95:93] == opcode)
        return log_cycle[index];
    return -1;
  endfunction

  // Return four credits to every channel in the same cycle, with every read queue full, so that all 16
  // channels ask the arbiter for reads of one class in every round. The reads that take the credits go
  // to the last channel last, which leaves the round-robin pointer there.
  task automatic round_robin_reads(bit starved, int last, string what);
    int first;
    note($sformatf("phase: %s", what));
    hold_all(1'b1);
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 30;
    for (int step = 1; step <= CHANNELS; step++)
      for (int die = 0; die < CREDITS; die++) void'(send_read((last + step) % CHANNELS * DIES_PER_CHANNEL + die));
    wait_intake(400, what);
    wait_cycles(40);
    for (int index = 0; index < READ_QUEUE_DEPTH; index++)
      for (int channel = 0; channel < CHANNELS; channel++)
        void'(send_read(channel * DIES_PER_CHANNEL + CREDITS + index % 4));
    wait_intake(600, what);
    wait_cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) expect_buffered(channel, CREDITS, READ_QUEUE_DEPTH, what);
    if (starved) wait_us(read_starve + 1);

    first = log_command.size();
    foreach (release_count[channel]) release_count[channel] = CREDITS;
    wait_logged(first + CHANNELS * CREDITS, 400, what);
    wait_cycles(40);
    if (log_command.size() != first + CHANNELS * CREDITS)
      fail($sformatf("%s: %0d commands for %0d credits", what, log_command.size() - first, CHANNELS * CREDITS));
    check_round_robin(first, CHANNELS * CREDITS, what);
    hold_all(1'b0);
    wait_reads(4000, what);
    for (int die = 0; die < DIES; die++) read_time_fixed[die] = 0;
  endtask

  // Give every channel a program while it has no credit, then one credit each in the same cycle. All 16
  // programs are picked at once, and the pointer queue takes them one burst at a time.
  task automatic round_robin_programs(int last);
    string what = "round robin among channels with programs";
    int first;
    note($sformatf("phase: %s", what));
    cfg_write(REG_PROGRAM_AGE, 40);
    hold_all(1'b1);
    for (int step = 1; step <= CHANNELS; step++)
      for (int die = 4; die < DIES_PER_CHANNEL; die++) void'(send_read((last + step) % CHANNELS * DIES_PER_CHANNEL + die));
    wait_intake(400, what);
    wait_cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) fill_unit(channel * DIES_PER_CHANNEL + channel % 4);
    wait_intake(1000, what);
    wait_cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) expect_buffered(channel, CREDITS, 0, what);

    first = log_command.size();
    foreach (release_count[channel]) release_count[channel] = 1;
    wait_logged(first + CHANNELS, 2000, what);
    for (int index = first; index < first + CHANNELS; index++)
      if (log_command[index][95:93] != CMD_PROGRAM)
        fail($sformatf("%s: %s to die %0d among the programs", what, command_name(log_command[index][95:93]),
                       log_command[index][92:86]));
    check_round_robin(first, CHANNELS, what);
    hold_all(1'b0);
    wait_settled(drain_timeout(), what);
    cfg_write(REG_PROGRAM_AGE, 3);
  endtask

  // A read that waits past 63 us must stay starved, since its age stops at 63. It is released together with
  // a plain read on the channel that round robin serves first.
  task automatic read_age_saturation();
    logic [63:0] old_read;
    logic [63:0] new_read;
    logic [63:0] last_read;
    int old_us;
    note("phase: a read's age stops at 63 us");
    cfg_write(REG_READ_STARVE, 63);
    seq_hold[8] = 1'b1;
    seq_hold[9] = 1'b1;
    for (int die = 64; die < 68; die++) void'(send_read(die));
    for (int die = 72; die < 76; die++) void'(send_read(die));
    wait_intake(100, "channels 8 and 9");
    wait_cycles(40);
    old_read = send_read(77);
    wait_intake(100, "old read");
    old_us = tb_us;
    wait_us(70);
    new_read = send_read(68);
    last_read = send_read(3 * DIES_PER_CHANNEL);
    wait_issued(last_read, 100, "read that sets the round-robin pointer");
    wait_cycles(20);
    release_count[8] = 1;
    release_count[9] = 1;
    wait_issued(old_read, 100, "read aged 70 us");
    wait_issued(new_read, 100, "plain read");
    note($sformatf("read aged %0d us issued %0d cycles before the plain read", tb_us - old_us,
                   issue_cycle_of[new_read] - issue_cycle_of[old_read]));
    if (issue_cycle_of[old_read] > issue_cycle_of[new_read])
      fail("a read aged 70 us with READ_STARVE 63 lost to a plain read: its age did not stop at 63");
    seq_hold[8] = 1'b0;
    seq_hold[9] = 1'b0;
    wait_reads(1000, "channels 8 and 9");
  endtask

  task automatic test_order();
    logic [63:0] read_one;
    logic [63:0] read_two;
    int start;
    int program_cycle;
    configure(40, 3, 2, 30);
    tick_period = TICK_SPACING;
    take_percent = 100;
    log_enable = 1'b1;

    note("phase: oldest eligible read first within channel 6");
    seq_hold[6] = 1'b1;
    for (int die = 48; die < 52; die++) void'(send_read(die));
    wait_intake(100, "channel 6 fill");
    wait_cycles(30);
    void'(send_read(55));
    void'(send_read(53));
    void'(send_read(54));
    void'(send_read(52));
    wait_intake(100, "channel 6 waiting reads");
    wait_cycles(30);
    expect_next_read(6, 55, "oldest first");
    wait_cycles(20);
    expect_next_read(6, 53, "oldest first");
    wait_cycles(20);
    expect_next_read(6, 54, "oldest first");
    wait_cycles(20);
    expect_next_read(6, 52, "oldest first");
    seq_hold[6] = 1'b0;
    wait_reads(1000, "channel 6");

    note("phase: read before the program of one idle die");
    read_time_fixed[60] = 300;
    read_one = send_read(60);
    wait_issued(read_one, 100, "first read to die 60");
    fill_unit(60);
    wait_cycles(40);
    read_two = send_read(60);
    start = cycle;
    wait_settled(drain_timeout(), "die 60");
    program_cycle = first_logged(60, CMD_PROGRAM, start - 100);
    if (program_cycle < 0 || issue_cycle_of[read_two] > program_cycle)
      fail("PROGRAM to die 60 issued before a read that was waiting for the same idle die");
    read_time_fixed[60] = 0;

    note("phase: aged program before the read of one idle die");
    read_time_fixed[61] = 1200;
    read_one = send_read(61);
    wait_issued(read_one, 100, "first read to die 61");
    fill_unit(61);
    wait_cycles(40);
    read_two = send_read(61);
    start = cycle;
    wait_settled(drain_timeout(), "die 61");
    program_cycle = first_logged(61, CMD_PROGRAM, start - 100);
    if (program_cycle < 0 || issue_cycle_of[read_two] < program_cycle)
      fail("aged PROGRAM to die 61 issued after a plain read to the same die");
    read_time_fixed[61] = 0;

    note("phase: starved read before a plain read of another channel");
    seq_hold[8] = 1'b1;
    seq_hold[9] = 1'b1;
    for (int die = 64; die < 68; die++) void'(send_read(die));
    for (int die = 72; die < 76; die++) void'(send_read(die));
    wait_intake(100, "channels 8 and 9");
    read_one = send_read(68);
    wait_us(4);
    read_two = send_read(76);
    wait_intake(100, "plain read");
    wait_cycles(20);
    release_count[8] = 1;
    release_count[9] = 1;
    wait_issued(read_one, 100, "starved read");
    wait_issued(read_two, 100, "plain read");
    if (issue_cycle_of[read_one] > issue_cycle_of[read_two]) fail("plain read issued before a starved read");
    seq_hold[8] = 1'b0;
    seq_hold[9] = 1'b0;
    wait_reads(1000, "channels 8 and 9");

    note("phase: aged program before a plain read of another channel");
    seq_hold[10] = 1'b1;
    seq_hold[11] = 1'b1;
    for (int die = 81; die < 85; die++) void'(send_read(die));
    for (int die = 88; die < 92; die++) void'(send_read(die));
    wait_intake(100, "channels 10 and 11");
    wait_cycles(20);
    fill_unit(80);
    wait_intake(100, "unit on die 80");
    wait_us(5);
    read_two = send_read(92);
    wait_intake(100, "plain read");
    wait_cycles(20);
    start = cycle;
    release_count[10] = 1;
    release_count[11] = 1;
    wait_issued(read_two, 100, "plain read");
    program_cycle = first_logged(80, CMD_PROGRAM, start);
    if (program_cycle < 0 || program_cycle > issue_cycle_of[read_two]) fail("plain read issued before an aged program");
    seq_hold[10] = 1'b0;
    seq_hold[11] = 1'b0;
    wait_settled(drain_timeout(), "aged program");

    cfg_write(REG_READ_STARVE, 63);
    rank_round(1'b0, "age order against entry order on every channel");
    cfg_write(REG_READ_STARVE, 1);
    rank_round(1'b1, "age order among starved reads on every channel");
    cfg_write(REG_READ_STARVE, 63);
    rotate_queues(1'b0, "oldest read first as the oldest entry walks through every read queue");
    cfg_write(REG_READ_STARVE, 1);
    rotate_queues(1'b1, "oldest starved read first as the oldest entry walks through every read queue");
    cfg_write(REG_READ_STARVE, 63);
    round_robin_reads(1'b0, 6, "round robin among channels with plain reads");
    cfg_write(REG_READ_STARVE, 1);
    round_robin_reads(1'b1, 11, "round robin among channels with starved reads");
    round_robin_programs(2);
    read_age_saturation();
    cfg_write(REG_READ_STARVE, 2);
    log_enable = 1'b0;
  endtask

  // Run random
  task automatic test_random();
    int deadline = random_range(4, 10);
    int starve = random_range(1, 3);
    int length = 9000;
    int start;
    void'($value$plusargs("length=%d", length));
    configure(deadline, random_range(2, deadline), starve, starve + random_range(0, 3));
    cfg_write(REG_STORE_WATERMARK, random_range(16, 200));
    tick_period = random_range(TICK_SPACING, TICK_SPACING + 64);
    iss_ready_percent = random_range(60, 100);
    ptr_ready_percent = random_range(50, 100);
    take_percent = random_range(30, 100);
    program_min = 200;
    program_max = 900;
    ftl_obey_throttle = random_below(2) == 1;
    note($sformatf("phase: random traffic, deadline %0d, starve %0d, suspend %0d, watermark %0d, tick %0d",
                   deadline, starve, read_suspend, store_watermark, tick_period));
    start = cycle;
    while (cycle - start < length && !failed) begin
      @(negedge clk);
      if (ftl_queue.size() < 3) begin
        int die = random_below(DIES);
        case (random_below(10))
          0, 1, 2: void'(send_write(die % 40));
          3: fill_unit(random_below(DIES), random_range(1, 16));
          default: void'(send_read(die));
        endcase
      end
      if (random_below(400) == 0) seq_hold[random_below(CHANNELS)] = 1'b1;
      if (random_below(200) == 0) seq_hold[random_below(CHANNELS)] = 1'b0;
      if (random_below(800) == 0) inject_event(status_event(4'(random_range(4, 15)), 7'(random_below(DIES)), 1'b0));
    end
    hold_all(1'b0);
    ftl_obey_throttle = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Select and run the test
  //--------------------------------------------------------------------------
  initial begin
    #(1ms);
    fail("simulation time limit");
  end

  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ {32'(seed), 32'(seed * 7919)};
    void'(random_word());
    for (int channel = 0; channel < CHANNELS; channel++) begin
      seq_hold[channel] = 1'b0;
      release_count[channel] = 0;
    end
    for (int die = 0; die < DIES; die++) begin
      read_time_fixed[die] = 0;
      program_time_fixed[die] = 0;
      start_delay_fixed[die] = 0;
      end_on_suspend[die] = 1'b0;
      program_issue_cycle[die] = -1;
      program_issue_us[die] = -1;
      started_cycle[die] = -1;
      done_cycle[die] = -1;
      ack0_count[die] = 0;
      ack1_total[die] = 0;
    end
    $display("fcs_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload": watchdog_cycles = 40000;
      "latency": watchdog_cycles = 20000;
      "throttle": watchdog_cycles = 40000;
      "deadline": watchdog_cycles = 240000;
      "suspend": watchdog_cycles = 120000;
      "idle": watchdog_cycles = 50000;
      "order": watchdog_cycles = 80000;
      "credits": watchdog_cycles = 40000;
      "reset_core": watchdog_cycles = 60000;
      default: watchdog_cycles = 30000;
    endcase
    power_up();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "suspend": test_suspend();
      "deadline": test_deadline();
      "throttle": test_throttle();
      "credits": test_credits();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "idle": test_idle();
      "order": test_order();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) finish_run();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
