// Deadline and program age sweep

module fcs_sweep (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tick_pending,
  output logic         tick_take,

  input  logic [127:0] unit_filling,
  input  logic [127:0] program_waiting,
  input  logic [127:0] program_aged,

  input  logic         table_write,
  output logic         read_valid,
  output logic         read_go,
  output logic [6:0]   read_die,
  input  logic [31:0]  table_stamps,

  input  logic [15:0]  time_us,
  input  logic [15:0]  program_age,

  input  logic         first_write,
  input  logic [6:0]   first_write_die,

  output logic         force_valid,
  output logic [6:0]   force_die,
  output logic         force_stale,
  input  logic         force_taken,

  output logic [127:0] aged_marks,
  input  logic [15:0]  aged_taken,

  output logic         busy
);

  // walk the dies once per tick
  logic       walking;
  logic [6:0] position;
  logic       position_needed;
  logic       read_free;
  logic       walk_busy;

  assign position_needed = unit_filling[position] || (program_waiting[position] && !program_aged[position]);
  assign read_go = read_valid && !table_write;
  assign read_free = !read_valid || read_go;
  assign tick_take = tick_pending && !walk_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      position <= '0;
      read_valid <= 1'b0;
    end else begin
      if (tick_take) begin
        walking <= 1'b1;
        position <= '0;
      end else if (walking && read_free) begin
        position <= position + 7'd1;
        if (position == 7'd127) begin
          walking <= 1'b0;
        end
      end
      if (read_free) begin
        read_valid <= walking && position_needed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_free) begin
      read_die <= position;
    end
  end

  // note what each row is checked for when it is read
  logic       row_valid;
  logic [6:0] row_die;
  logic       row_deadline;
  logic       row_age;
  logic       row_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      row_die <= read_die;
      row_deadline <= unit_filling[read_die];
      row_age <= program_waiting[read_die] && !program_aged[read_die];
    end
    row_stale <= first_write && first_write_die == read_die;
  end

  // capture the row
  logic        check_valid;
  logic [6:0]  check_die;
  logic        check_deadline;
  logic        check_age;
  logic        check_stale;
  logic [15:0] check_stamp;
  logic [15:0] check_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      check_die <= row_die;
      check_deadline <= row_deadline;
      check_age <= row_age;
      check_stale <= row_stale || (first_write && first_write_die == row_die);
      check_stamp <= table_stamps[31:16];
      check_limit <= table_stamps[15:0];
    end
  end

  // compare against the microsecond count
  // Times wrap at 16 bits, so the deadline has passed when the difference
  // is non-negative as a signed number.
  logic [15:0] past_deadline;
  logic [15:0] unit_age;
  logic        force_hit;
  logic        age_hit;

  assign past_deadline = time_us - check_limit;
  assign unit_age = time_us - check_stamp;
  assign force_hit = check_valid && check_deadline && past_deadline < 16'h8000;
  assign age_hit = check_valid && check_age && unit_age >= program_age;

  // keep every hit until its unit takes it
  // The walk moves on one die a cycle and never waits for a unit, so each hit
  // sets its die's bit and stays until taken. A first write to the die drops
  // its force: the unit read from the row is then no longer the live one. A
  // hit on a die whose bit is still set from an earlier pass changes nothing.
  logic [127:0] force_pending;
  logic [127:0] force_lowest;
  logic [6:0]   force_next;
  logic         drain_free;
  logic         force_load;

  assign drain_free = !force_valid || force_taken;
  assign force_load = drain_free && |force_pending;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 128; d++) begin
      if (!rst_n) begin
        force_pending[d] <= 1'b0;
        aged_marks[d] <= 1'b0;
      end else begin
        if (force_hit && check_die == 7'(d) && !check_stale && !(first_write && first_write_die == 7'(d))) begin
          force_pending[d] <= 1'b1;
        end else if ((force_load && force_lowest[d]) || (first_write && first_write_die == 7'(d))) begin
          force_pending[d] <= 1'b0;
        end
        if (age_hit && check_die == 7'(d)) begin
          aged_marks[d] <= 1'b1;
        end else if (aged_taken[d / 8]) begin
          aged_marks[d] <= 1'b0;
        end
      end
    end
  end

  // pick the lowest pending die, a group of eight at a time
  // Each term below is a separate OR of the lower bits, so the pick stays a
  // shallow tree rather than a chain through all 128 dies.
  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [7:0]  group_bits;
  logic [7:0]  bit_first;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |force_pending[8*g +: 8];
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] && !(|(group_any & ((16'd1 << g) - 16'd1)));
    end
    for (int i = 0; i < 8; i++) begin
      logic [15:0] column;
      for (int g = 0; g < 16; g++) begin
        column[g] = force_pending[8*g + i];
      end
      group_bits[i] = |(group_first & column);
    end
    for (int i = 0; i < 8; i++) begin
      bit_first[i] = group_bits[i] && !(|(group_bits & ((8'd1 << i) - 8'd1)));
    end
    for (int d = 0; d < 128; d++) begin
      force_lowest[d] = group_first[d / 8] && bit_first[d % 8];
    end
    for (int k = 0; k < 4; k++) begin
      logic [15:0] weight;
      for (int g = 0; g < 16; g++) begin
        weight[g] = g[k];
      end
      force_next[3 + k] = |(group_first & weight);
    end
    for (int k = 0; k < 3; k++) begin
      logic [7:0] weight;
      for (int i = 0; i < 8; i++) begin
        weight[i] = i[k];
      end
      force_next[k] = |(bit_first & weight);
    end
  end

  // offer one force at a time to the coalescing unit
  // A force that is not taken, because its unit's gate is shut or a write to
  // the same die is being applied, stays offered and is tried again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
    end else begin
      if (force_load) begin
        force_valid <= 1'b1;
      end else if (force_taken) begin
        force_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (force_load) begin
      force_die <= force_next;
      force_stale <= first_write && first_write_die == force_next;
    end else if (first_write && first_write_die == force_die) begin
      force_stale <= 1'b1;
    end
  end

  // start a pass only once the last one has read its rows
  // Pending forces and marks keep the gate open but do not hold the walk, so
  // the sweep still visits every die between ticks 256 cycles apart.
  assign walk_busy = walking || read_valid || row_valid || check_valid;
  assign busy = walk_busy || force_valid || |force_pending || |aged_marks;

endmodule
