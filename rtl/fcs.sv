// Flash command scheduler

module fcs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         ftl_valid,
  output logic         ftl_ready,
  input  logic [127:0] ftl_data,
  output logic         ftl_throttle,

  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [95:0]  iss_data,
  input  logic [15:0]  iss_credit,

  output logic         ptr_valid,
  input  logic         ptr_ready,
  output logic [63:0]  ptr_data,
  output logic         ptr_last,
  output logic         ptr_pad,
  output logic [6:0]   ptr_die,

  input  logic         sts_valid,
  input  logic [31:0]  sts_data,
  input  logic         tick_us,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // top-level clock gates: one per channel, then one per unit
  localparam int GATE_INTAKE   = 16;
  localparam int GATE_COALESCE = 17;
  localparam int GATE_STORE    = 18;
  localparam int GATE_TABLE    = 19;
  localparam int GATE_ISSUE    = 20;
  localparam int GATE_STREAM   = 21;
  localparam int GATE_REGS     = 22;
  localparam int GATES         = 23;

  // read queue depth, set from the first synthesis
  localparam int RQ_DEPTH = 12;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic port_rst_n;

  fcs_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  fcs_reset_sync u_port_reset (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (port_rst_n)
  );

  // clock gates
  logic [GATES-1:0] gate_request;
  logic [GATES-1:0] gate_open;
  logic [GATES-1:0] gated_clk;
  logic [15:0]      channel_open;

  assign channel_open = gate_open[15:0];

  fcs_clock_ctrl #(
    .GATES (GATES)
  ) u_clock_ctrl (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .request   (gate_request),
    .enable    (gate_open),
    .gated_clk (gated_clk)
  );

  // configuration
  logic [15:0] write_deadline;
  logic [15:0] program_age;
  logic [5:0]  read_starve;
  logic [5:0]  read_suspend;
  logic [11:0] store_watermark;
  logic [63:0] pad_pointer;

  // unit signals
  logic         tick;
  logic [15:0]  time_us;
  logic         tick_pending;
  logic         tick_take;
  logic         sweep_needed;
  logic [15:0]  event_valid;
  logic [1:0]   event_code;
  logic [7:0]   event_die;
  logic         event_suspended;
  logic         bad_event;
  logic [15:0]  credit_return;
  logic [15:0]  status_wake;

  logic         read_accepted;
  logic         write_accepted;
  logic [15:0]  read_wake;
  logic         write_wake;
  logic [15:0]  channel_write;
  logic [2:0]   channel_write_die;
  logic         payload_write;
  logic [3:0]   payload_channel;
  logic [3:0]   payload_entry;
  logic [63:0]  payload_write_data;
  logic         intake_store_write;
  logic [6:0]   intake_store_die;
  logic [63:0]  intake_store_pointer;
  logic [23:0]  intake_store_page;
  logic         hold_nonempty;

  logic [15:0]  channel_room;
  logic [63:0]  channel_free_entry;
  logic [15:0]  channel_error;
  logic [15:0]  channel_busy;
  logic [15:0]  next_valid;
  logic [31:0]  next_kind;
  logic [47:0]  next_die;
  logic [63:0]  next_entry;
  logic [79:0]  next_count;
  logic [79:0]  next_class;
  logic [15:0]  next_take;
  logic [127:0] program_pending;
  logic [127:0] program_aged;

  logic [127:0] unit_open;
  logic         apply_valid;
  logic [6:0]   apply_die;
  logic         apply_closes;
  logic [127:0] unit_filling;
  logic [639:0] fill_count;
  logic [127:0] program_request;
  logic         store_valid;
  logic [2:0]   store_bank;
  logic [7:0]   store_row;
  logic [63:0]  store_data;
  logic         table_write;
  logic [6:0]   table_write_die;
  logic [63:0]  table_write_data;
  logic         first_write;
  logic [6:0]   first_write_die;
  logic [11:0]  closed_pointers;
  logic         coalesce_busy;

  logic [511:0] bank_data;
  logic [63:0]  table_data;

  logic         sweep_read_valid;
  logic         sweep_read_go;
  logic [6:0]   sweep_read_die;
  logic         force_valid;
  logic [6:0]   force_die;
  logic         force_stale;
  logic         force_blocked;
  logic [127:0] aged_marks;
  logic         sweep_busy;

  logic [1:0]   payload_busy;
  logic [1:0]   payload_read;
  logic [13:0]  payload_row;
  logic [127:0] payload_data;

  logic         program_blocked;
  logic         table_read;
  logic [6:0]   table_read_die;
  logic         program_launch;
  logic [6:0]   program_die;
  logic [4:0]   program_count;
  logic         read_issued;
  logic         program_issued;
  logic         padded_issued;
  logic         suspend_issued;
  logic         program_transferred;
  logic         issue_busy;

  logic         stream_full;
  logic         stream_read_valid;
  logic [2:0]   stream_read_bank;
  logic [7:0]   stream_read_row;
  logic [7:0]   bank_read;
  logic         free_valid;
  logic [6:0]   free_die;
  logic [4:0]   free_count;
  logic         stream_store_needed;
  logic         stream_busy;

  logic         regs_wake;
  logic         port_request;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [31:0]  port_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  // status, credits and tick
  fcs_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data),
    .iss_credit      (iss_credit),
    .tick_us         (tick_us),
    .channel_open    (channel_open),
    .sweep_open      (gate_open[GATE_TABLE]),
    .event_valid     (event_valid),
    .event_code      (event_code),
    .event_die       (event_die),
    .event_suspended (event_suspended),
    .bad_event       (bad_event),
    .credit_return   (credit_return),
    .channel_wake    (status_wake),
    .tick            (tick),
    .tick_pending    (tick_pending),
    .tick_take       (tick_take),
    .sweep_needed    (sweep_needed)
  );

  fcs_timebase u_timebase (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .tick    (tick),
    .time_us (time_us)
  );

  // intake
  fcs_intake u_intake (
    .clk                (clk),
    .gated_clk          (gated_clk[GATE_INTAKE]),
    .rst_n              (core_rst_n),
    .ftl_valid          (ftl_valid),
    .ftl_ready          (ftl_ready),
    .ftl_data           (ftl_data),
    .ftl_throttle       (ftl_throttle),
    .read_accepted      (read_accepted),
    .write_accepted     (write_accepted),
    .read_wake          (read_wake),
    .write_wake         (write_wake),
    .intake_open        (gate_open[GATE_INTAKE]),
    .payload_open       (gate_open[GATE_ISSUE]),
    .store_open         (gate_open[GATE_COALESCE]),
    .channel_open       (channel_open),
    .channel_room       (channel_room),
    .channel_free_entry (channel_free_entry),
    .channel_write      (channel_write),
    .channel_write_die  (channel_write_die),
    .payload_write      (payload_write),
    .payload_channel    (payload_channel),
    .payload_entry      (payload_entry),
    .payload_data       (payload_write_data),
    .unit_open          (unit_open),
    .apply_valid        (apply_valid),
    .apply_die          (apply_die),
    .apply_closes       (apply_closes),
    .force_valid        (force_valid),
    .force_die          (force_die),
    .bank_read          (bank_read),
    .store_write        (intake_store_write),
    .store_die          (intake_store_die),
    .store_pointer      (intake_store_pointer),
    .store_page         (intake_store_page),
    .closed_pointers    (closed_pointers),
    .store_watermark    (store_watermark),
    .hold_nonempty      (hold_nonempty)
  );

  // channels
  for (genvar c = 0; c < 16; c++) begin : g_channel
    fcs_channel #(
      .RQ_DEPTH (RQ_DEPTH)
    ) u_channel (
      .clk             (gated_clk[c]),
      .rst_n           (core_rst_n),
      .write_valid     (channel_write[c]),
      .write_die       (channel_write_die),
      .room            (channel_room[c]),
      .free_entry      (channel_free_entry[4*c +: 4]),
      .tick            (tick),
      .read_starve     (read_starve),
      .read_suspend    (read_suspend),
      .event_valid     (event_valid[c]),
      .event_code      (event_code),
      .event_die       (event_die),
      .event_suspended (event_suspended),
      .event_error     (channel_error[c]),
      .credit_return   (credit_return[c]),
      .program_request (program_request[8*c +: 8]),
      .program_aged    (aged_marks[8*c +: 8]),
      .fill_count      (fill_count[40*c +: 40]),
      .stream_room     (!stream_full),
      .next_valid      (next_valid[c]),
      .next_kind       (next_kind[2*c +: 2]),
      .next_die        (next_die[3*c +: 3]),
      .next_entry      (next_entry[4*c +: 4]),
      .next_count      (next_count[5*c +: 5]),
      .next_class      (next_class[5*c +: 5]),
      .next_take       (next_take[c]),
      .busy            (channel_busy[c]),
      .program_pending (program_pending[8*c +: 8]),
      .aged            (program_aged[8*c +: 8])
    );
  end

  // write coalescing, store and die-state table
  fcs_coalesce u_coalesce (
    .clk             (gated_clk[GATE_COALESCE]),
    .rst_n           (core_rst_n),
    .write_valid     (intake_store_write),
    .write_die       (intake_store_die),
    .write_pointer   (intake_store_pointer),
    .write_page      (intake_store_page),
    .time_us         (time_us),
    .write_deadline  (write_deadline),
    .apply_valid     (apply_valid),
    .apply_die       (apply_die),
    .apply_closes    (apply_closes),
    .unit_open       (unit_open),
    .unit_filling    (unit_filling),
    .fill_count      (fill_count),
    .program_request (program_request),
    .channel_open    (channel_open),
    .store_valid     (store_valid),
    .store_bank      (store_bank),
    .store_row       (store_row),
    .store_data      (store_data),
    .table_write     (table_write),
    .table_die       (table_write_die),
    .table_data      (table_write_data),
    .first_write     (first_write),
    .first_write_die (first_write_die),
    .force_valid     (force_valid),
    .force_die       (force_die),
    .force_stale     (force_stale),
    .force_blocked   (force_blocked),
    .free_valid      (free_valid),
    .free_die        (free_die),
    .free_count      (free_count),
    .closed_pointers (closed_pointers),
    .busy            (coalesce_busy)
  );

  fcs_desc_store u_desc_store (
    .clk         (gated_clk[GATE_STORE]),
    .write_valid (store_valid),
    .write_bank  (store_bank),
    .write_row   (store_row),
    .write_data  (store_data),
    .read_valid  (stream_read_valid),
    .read_bank   (stream_read_bank),
    .read_row    (stream_read_row),
    .read_data   (bank_data)
  );

  fcs_die_state u_die_state (
    .clk         (gated_clk[GATE_TABLE]),
    .write_valid (table_write),
    .write_die   (table_write_die),
    .write_data  (table_write_data),
    .sweep_read  (sweep_read_go),
    .sweep_die   (sweep_read_die),
    .issue_read  (table_read),
    .issue_die   (table_read_die),
    .read_data   (table_data)
  );

  // sweep
  assign sweep_needed = |unit_filling || |((program_request | program_pending) & ~program_aged);

  fcs_sweep u_sweep (
    .clk             (gated_clk[GATE_TABLE]),
    .rst_n           (core_rst_n),
    .tick_pending    (tick_pending),
    .tick_take       (tick_take),
    .unit_filling    (unit_filling),
    .program_waiting (program_request | program_pending),
    .program_aged    (program_aged),
    .table_write     (table_write),
    .read_valid      (sweep_read_valid),
    .read_go         (sweep_read_go),
    .read_die        (sweep_read_die),
    .table_stamps    (table_data[39:8]),
    .time_us         (time_us),
    .program_age     (program_age),
    .first_write     (first_write),
    .first_write_die (first_write_die),
    .force_valid     (force_valid),
    .force_die       (force_die),
    .force_stale     (force_stale),
    .force_taken     (gate_open[GATE_COALESCE] && !force_blocked),
    .aged_marks      (aged_marks),
    .aged_taken      (channel_open),
    .busy            (sweep_busy)
  );

  // read payload and issue
  fcs_read_payload u_read_payload (
    .clk           (gated_clk[GATE_ISSUE]),
    .rst_n         (core_rst_n),
    .write_valid   (payload_write),
    .write_channel (payload_channel),
    .write_entry   (payload_entry),
    .write_data    (payload_write_data),
    .write_busy    (payload_busy),
    .read_valid    (payload_read),
    .read_row      (payload_row),
    .read_data     (payload_data)
  );

  // hold programs while the table port or the pointer queue is taken
  assign program_blocked = table_write || sweep_read_valid || !gate_open[GATE_TABLE]
                           || stream_full || !gate_open[GATE_STREAM];

  fcs_issue u_issue (
    .clk                 (gated_clk[GATE_ISSUE]),
    .rst_n               (core_rst_n),
    .next_valid          (next_valid),
    .next_kind           (next_kind),
    .next_die            (next_die),
    .next_entry          (next_entry),
    .next_count          (next_count),
    .next_class          (next_class),
    .channel_open        (channel_open),
    .next_take           (next_take),
    .issue_open          (gate_open[GATE_ISSUE]),
    .payload_busy        (payload_busy),
    .program_blocked     (program_blocked),
    .payload_read        (payload_read),
    .payload_row         (payload_row),
    .payload_data        (payload_data),
    .table_read          (table_read),
    .table_die           (table_read_die),
    .table_page          (table_data[63:40]),
    .program_launch      (program_launch),
    .program_die         (program_die),
    .program_count       (program_count),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_data            (iss_data),
    .read_issued         (read_issued),
    .program_issued      (program_issued),
    .padded_issued       (padded_issued),
    .suspend_issued      (suspend_issued),
    .program_transferred (program_transferred),
    .busy                (issue_busy)
  );

  // pointer stream
  fcs_ptr_stream u_ptr_stream (
    .clk                 (gated_clk[GATE_STREAM]),
    .rst_n               (core_rst_n),
    .program_launch      (program_launch),
    .program_die         (program_die),
    .program_count       (program_count),
    .program_transferred (program_transferred),
    .stream_full         (stream_full),
    .store_open          (gate_open[GATE_STORE]),
    .store_write_valid   (store_valid),
    .store_write_bank    (store_bank),
    .read_valid          (stream_read_valid),
    .read_bank           (stream_read_bank),
    .read_row            (stream_read_row),
    .bank_read           (bank_read),
    .bank_data           (bank_data),
    .pad_pointer         (pad_pointer),
    .ptr_valid           (ptr_valid),
    .ptr_ready           (ptr_ready),
    .ptr_data            (ptr_data),
    .ptr_last            (ptr_last),
    .ptr_pad             (ptr_pad),
    .ptr_die             (ptr_die),
    .free_valid          (free_valid),
    .free_die            (free_die),
    .free_count          (free_count),
    .free_taken          (gate_open[GATE_COALESCE]),
    .store_needed        (stream_store_needed),
    .busy                (stream_busy)
  );

  // registers and the register port
  logic [1:0] event_errors;
  logic       channel_event_error;

  assign channel_event_error = |(channel_error & channel_open);
  assign event_errors = {bad_event && channel_event_error, bad_event != channel_event_error};

  fcs_regs u_regs (
    .clk             (clk),
    .gated_clk       (gated_clk[GATE_REGS]),
    .rst_n           (core_rst_n),
    .cfg_request     (port_request),
    .cfg_we          (port_we),
    .cfg_addr        (port_addr),
    .cfg_wdata       (port_wdata),
    .cfg_ack         (core_ack),
    .cfg_rdata       (core_rdata),
    .wake            (regs_wake),
    .write_deadline  (write_deadline),
    .program_age     (program_age),
    .read_starve     (read_starve),
    .read_suspend    (read_suspend),
    .store_watermark (store_watermark),
    .pad_pointer     (pad_pointer),
    .ftl_throttle    (ftl_throttle),
    .hold_nonempty   (hold_nonempty),
    .closed_pointers (closed_pointers),
    .time_us         (time_us),
    .read_accepted   (read_accepted),
    .write_accepted  (write_accepted),
    .read_issued     (read_issued),
    .program_issued  (program_issued),
    .padded_issued   (padded_issued),
    .suspend_issued  (suspend_issued),
    .event_errors    (event_errors)
  );

  fcs_cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .rst_n         (port_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (port_request),
    .request_we    (port_we),
    .request_addr  (port_addr),
    .request_wdata (port_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  // note programs that will need the table and the stream
  logic any_program_waiting;

  assign any_program_waiting = |program_request || |program_pending;

  // request each gate a cycle ahead of the edge it passes
  // A request covers the unit's own pending work and every input that can
  // change its registers in the next cycle. A descriptor on the FTL port wakes
  // its channel at once, so a read to an idle block keeps its latency. A
  // waiting program opens the table and stream gates before it is picked.

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      gate_request[c] = read_wake[c] || channel_busy[c] || status_wake[c]
                        || |program_request[8*c +: 8] || |aged_marks[8*c +: 8];
    end
    gate_request[GATE_INTAKE] = write_wake;
    gate_request[GATE_COALESCE] = write_wake || coalesce_busy || force_valid || free_valid;
    gate_request[GATE_STORE] = write_wake || apply_valid || store_valid || stream_store_needed;
    gate_request[GATE_TABLE] = write_wake || apply_valid || table_write || sweep_busy || (tick_pending && sweep_needed) || any_program_waiting;
    gate_request[GATE_ISSUE] = |read_wake || |channel_open || issue_busy || |payload_busy;
    gate_request[GATE_STREAM] = stream_busy || any_program_waiting;
    gate_request[GATE_REGS] = regs_wake;
  end

endmodule
