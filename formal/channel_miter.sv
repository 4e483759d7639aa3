// Channel against its mutated copy

module channel_miter #(
  parameter bit LEMMAS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [2:0]  write_die,
  input  logic        tick,
  input  logic [5:0]  read_starve,
  input  logic [5:0]  read_suspend,
  input  logic        event_valid,
  input  logic [1:0]  event_code,
  input  logic [7:0]  event_die,
  input  logic        event_suspended,
  input  logic        credit_return,
  input  logic [7:0]  program_request,
  input  logic [7:0]  program_aged,
  input  logic [39:0] fill_count,
  input  logic        stream_room,
  input  logic        next_take,
  input  logic [2:0]  mutant_die,
  input  logic [3:0]  mutant_entry
);

  localparam int RQ_DEPTH = 12;

  localparam logic [3:0] IDLE       = 4'd0;
  localparam logic [3:0] SUSPENDING = 4'd4;
  localparam logic [3:0] ENDING     = 4'd8;
  localparam logic [1:0] KIND_READ  = 2'd0;

  // outputs of the two copies
  logic        room [2];
  logic [3:0]  free_entry [2];
  logic        event_error [2];
  logic        next_valid [2];
  logic [1:0]  next_kind [2];
  logic [2:0]  next_die [2];
  logic [3:0]  next_entry [2];
  logic [4:0]  next_count [2];
  logic [4:0]  next_class [2];
  logic        busy [2];
  logic [7:0]  program_pending [2];
  logic [7:0]  aged [2];

  fcs_channel #(
    .RQ_DEPTH (RQ_DEPTH)
  ) u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_die       (write_die),
    .room            (room[0]),
    .free_entry      (free_entry[0]),
    .tick            (tick),
    .read_starve     (read_starve),
    .read_suspend    (read_suspend),
    .event_valid     (event_valid),
    .event_code      (event_code),
    .event_die       (event_die),
    .event_suspended (event_suspended),
    .event_error     (event_error[0]),
    .credit_return   (credit_return),
    .program_request (program_request),
    .program_aged    (program_aged),
    .fill_count      (fill_count),
    .stream_room     (stream_room),
    .next_valid      (next_valid[0]),
    .next_kind       (next_kind[0]),
    .next_die        (next_die[0]),
    .next_entry      (next_entry[0]),
    .next_count      (next_count[0]),
    .next_class      (next_class[0]),
    .next_take       (next_take),
    .busy            (busy[0]),
    .program_pending (program_pending[0]),
    .aged            (aged[0])
  );

  fcs_channel_mutant #(
    .RQ_DEPTH (RQ_DEPTH)
  ) u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .mutant_die      (mutant_die),
    .mutant_entry    (mutant_entry),
    .write_valid     (write_valid),
    .write_die       (write_die),
    .room            (room[1]),
    .free_entry      (free_entry[1]),
    .tick            (tick),
    .read_starve     (read_starve),
    .read_suspend    (read_suspend),
    .event_valid     (event_valid),
    .event_code      (event_code),
    .event_die       (event_die),
    .event_suspended (event_suspended),
    .event_error     (event_error[1]),
    .credit_return   (credit_return),
    .program_request (program_request),
    .program_aged    (program_aged),
    .fill_count      (fill_count),
    .stream_room     (stream_room),
    .next_valid      (next_valid[1]),
    .next_kind       (next_kind[1]),
    .next_die        (next_die[1]),
    .next_entry      (next_entry[1]),
    .next_count      (next_count[1]),
    .next_class      (next_class[1]),
    .next_take       (next_take),
    .busy            (busy[1]),
    .program_pending (program_pending[1]),
    .aged            (aged[1])
  );

  // start both copies from one state, in reset
  // Every register is left at an arbitrary power-up value, so the copies
  // are tied together in the first cycle only.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_design.entry_valid == u_mutant.entry_valid);
      assume (u_design.entry_picked == u_mutant.entry_picked);
      assume (u_design.entry_starved == u_mutant.entry_starved);
      assume (u_design.entry_urgent == u_mutant.entry_urgent);
      assume (u_design.entry_die == u_mutant.entry_die);
      assume (u_design.entry_age == u_mutant.entry_age);
      assume (u_design.order == u_mutant.order);
      assume (u_design.die_state == u_mutant.die_state);
      assume (u_design.suspend_count == u_mutant.suspend_count);
      assume (u_design.credits == u_mutant.credits);
      assume (u_design.pending_q == u_mutant.pending_q);
      assume (u_design.aged_q == u_mutant.aged_q);
      assume (u_design.read_owed == u_mutant.read_owed);
      assume (u_design.next_valid == u_mutant.next_valid);
      assume (u_design.next_class == u_mutant.next_class);
      assume (u_design.next_kind == u_mutant.next_kind);
      assume (u_design.next_die == u_mutant.next_die);
      assume (u_design.next_entry == u_mutant.next_entry);
      assume (u_design.next_count == u_mutant.next_count);
    end
  end

  // rank entries by write order, as the design's pairs do
  function automatic int pair_index(int lower, int upper);
    return lower * (2 * RQ_DEPTH - lower - 1) / 2 + (upper - lower - 1);
  endfunction

  logic [RQ_DEPTH-1:0] written_before [RQ_DEPTH];

  always_comb begin
    for (int a = 0; a < RQ_DEPTH; a++) begin
      for (int b = 0; b < RQ_DEPTH; b++) begin
        if (a < b) begin
          written_before[a][b] = u_design.order[pair_index(a, b)];
        end else if (a > b) begin
          written_before[a][b] = !u_design.order[pair_index(b, a)];
        end else begin
          written_before[a][b] = 1'b0;
        end
      end
    end
  end

  // check the lemmas that make the mutated term redundant
  // Each lemma holds from the cycle after the first reset. Together with the
  // equal states of the copies they form the induction.
  logic order_kept;
  logic die_one_hot;
  logic held_read_picked;
  logic suspend_has_read;
  logic owed_has_read;
  logic states_equal;

  always_comb begin
    order_kept = 1'b1;
    for (int a = 0; a < RQ_DEPTH; a++) begin
      for (int b = 0; b < RQ_DEPTH; b++) begin
        for (int c = 0; c < RQ_DEPTH; c++) begin
          if (u_design.entry_valid[a] && u_design.entry_valid[b] && u_design.entry_valid[c]
              && written_before[a][b] && written_before[b][c] && !written_before[a][c] && a != c) begin
            order_kept = 1'b0;
          end
        end
      end
    end

    die_one_hot = 1'b1;
    for (int e = 0; e < RQ_DEPTH; e++) begin
      if (u_design.entry_valid[e] && $countones(u_design.entry_die[e]) != 1) begin
        die_one_hot = 1'b0;
      end
    end

    held_read_picked = !(u_design.next_valid && u_design.next_kind == KIND_READ)
                       || (u_design.next_entry < 4'(RQ_DEPTH)
                           && u_design.entry_valid[u_design.next_entry]
                           && u_design.entry_picked[u_design.next_entry]);

    suspend_has_read = 1'b1;
    owed_has_read = 1'b1;
    for (int d = 0; d < 8; d++) begin
      if ((u_design.die_state[d] == SUSPENDING || u_design.die_state[d] == ENDING) && !u_design.die_has_read[d]) begin
        suspend_has_read = 1'b0;
      end
      if (u_design.read_owed[d] && !(u_design.die_state[d] == IDLE && u_design.die_has_read[d])) begin
        owed_has_read = 1'b0;
      end
    end

    states_equal = u_design.entry_valid == u_mutant.entry_valid
                   && u_design.entry_picked == u_mutant.entry_picked
                   && u_design.entry_starved == u_mutant.entry_starved
                   && u_design.entry_urgent == u_mutant.entry_urgent
                   && u_design.entry_die == u_mutant.entry_die
                   && u_design.entry_age == u_mutant.entry_age
                   && u_design.order == u_mutant.order
                   && u_design.die_state == u_mutant.die_state
                   && u_design.suspend_count == u_mutant.suspend_count
                   && u_design.credits == u_mutant.credits
                   && u_design.pending_q == u_mutant.pending_q
                   && u_design.aged_q == u_mutant.aged_q
                   && u_design.read_owed == u_mutant.read_owed
                   && u_design.next_valid == u_mutant.next_valid
                   && u_design.next_class == u_mutant.next_class
                   && u_design.next_kind == u_mutant.next_kind
                   && u_design.next_die == u_mutant.next_die
                   && u_design.next_entry == u_mutant.next_entry
                   && u_design.next_count == u_mutant.next_count;
  end

  if (LEMMAS) begin : g_lemmas
    always_comb begin
      if (started) begin
        order_lemma: assert (order_kept);
        die_lemma: assert (die_one_hot);
        held_lemma: assert (held_read_picked);
        suspend_lemma: assert (suspend_has_read);
        owed_lemma: assert (owed_has_read);
        state_lemma: assert (states_equal);
      end
    end
  end

  // show that an owed read can be reached
  always_comb begin
    owed_reached: cover (started && |u_design.read_owed);
  end

  // take only a held command, as the issue arbiter does
  always_comb begin
    if (!next_valid[0]) begin
      assume (!next_take);
    end
  end

  // compare every output in every cycle
  always_comb begin
    room_equal: assert (room[0] == room[1]);
    free_entry_equal: assert (free_entry[0] == free_entry[1]);
    event_error_equal: assert (event_error[0] == event_error[1]);
    next_valid_equal: assert (next_valid[0] == next_valid[1]);
    next_kind_equal: assert (next_kind[0] == next_kind[1]);
    next_die_equal: assert (next_die[0] == next_die[1]);
    next_entry_equal: assert (next_entry[0] == next_entry[1]);
    next_count_equal: assert (next_count[0] == next_count[1]);
    next_class_equal: assert (next_class[0] == next_class[1]);
    busy_equal: assert (busy[0] == busy[1]);
    program_pending_equal: assert (program_pending[0] == program_pending[1]);
    aged_equal: assert (aged[0] == aged[1]);
  end

endmodule
