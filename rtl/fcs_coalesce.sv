// Write coalescing per die

module fcs_coalesce (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [6:0]   write_die,
  input  logic [63:0]  write_pointer,
  input  logic [23:0]  write_page,

  input  logic [15:0]  time_us,
  input  logic [15:0]  write_deadline,

  output logic         apply_valid,
  output logic [6:0]   apply_die,
  output logic         apply_closes,

  output logic [127:0] unit_open,
  output logic [127:0] unit_filling,
  output logic [639:0] fill_count,
  output logic [127:0] program_request,
  input  logic [15:0]  channel_open,

  output logic         store_valid,
  output logic [2:0]   store_bank,
  output logic [7:0]   store_row,
  output logic [63:0]  store_data,

  output logic         table_write,
  output logic [6:0]   table_die,
  output logic [63:0]  table_data,

  output logic         first_write,
  output logic [6:0]   first_write_die,

  input  logic         force_valid,
  input  logic [6:0]   force_die,
  input  logic         force_stale,
  output logic         force_blocked,

  input  logic         free_valid,
  input  logic [6:0]   free_die,
  input  logic [4:0]   free_count,

  output logic [11:0]  closed_pointers,
  output logic         busy
);

  logic [127:0] closed;
  logic [4:0]   count [128];

  // register the chosen write, then apply it to its unit
  // The intake decides on unit flops that do not yet include this write, so
  // it also checks whether the write held here closes the unit.
  logic [63:0] apply_pointer;
  logic [23:0] apply_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      apply_die <= write_die;
      apply_pointer <= write_pointer;
      apply_page <= write_page;
    end
  end

  // take the slot at the die's fill count
  logic [4:0] apply_count;
  logic [4:0] apply_next;
  logic       apply_fills;

  assign apply_count = count[apply_die];
  assign apply_next = apply_count + 5'd1;
  assign apply_closes = apply_count == 5'd15;
  assign apply_fills = apply_valid && apply_closes;
  assign first_write = apply_valid && apply_count == 5'd0;
  assign first_write_die = apply_die;

  // check a sweep force against the live unit
  // A write being applied to the same die holds the force back for a cycle,
  // and the sweep offers it again; it then closes the unit with that write.
  logic [4:0] force_count;
  logic       force_apply;

  assign force_count = count[force_die];
  assign force_blocked = force_valid && apply_valid && apply_die == force_die;
  assign force_apply = force_valid && !force_stale && !closed[force_die] && force_count != 5'd0
                       && !(apply_valid && apply_die == force_die);

  // update fill counts and unit states
  always_ff @(posedge clk) begin
    for (int d = 0; d < 128; d++) begin
      if (!rst_n) begin
        closed[d] <= 1'b0;
        count[d] <= '0;
        program_request[d] <= 1'b0;
      end else begin
        if (free_valid && free_die == 7'(d)) begin
          closed[d] <= 1'b0;
          count[d] <= '0;
        end else begin
          if (apply_valid && apply_die == 7'(d)) begin
            count[d] <= apply_next;
          end
          if ((apply_fills && apply_die == 7'(d)) || (force_apply && force_die == 7'(d))) begin
            closed[d] <= 1'b1;
          end
        end
        if ((apply_fills && apply_die == 7'(d)) || (force_apply && force_die == 7'(d))) begin
          program_request[d] <= 1'b1;
        end else if (channel_open[d / 8]) begin
          program_request[d] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 128; d++) begin
      unit_open[d] = !closed[d];
      unit_filling[d] = !closed[d] && count[d] != 5'd0;
      fill_count[5*d +: 5] = count[d];
    end
  end

  // count pointers held in closed units, one cycle behind the units
  logic [4:0] pointers_closed;
  logic [4:0] pointers_forced;
  logic [4:0] pointers_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointers_closed <= '0;
      pointers_forced <= '0;
      pointers_freed <= '0;
      closed_pointers <= '0;
    end else begin
      pointers_closed <= apply_fills ? 5'd16 : 5'd0;
      pointers_forced <= force_apply ? force_count : 5'd0;
      pointers_freed <= free_valid ? free_count : 5'd0;
      closed_pointers <= closed_pointers + 12'(pointers_closed) + 12'(pointers_forced) - 12'(pointers_freed);
    end
  end

  // stage the store write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= apply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_valid) begin
      store_bank <= apply_die[2:0];
      store_row <= {apply_die[6:3], apply_count[3:0]};
      store_data <= apply_pointer;
    end
  end

  // write the die-state row at the first pointer of a unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= first_write;
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      table_die <= apply_die;
      table_data <= {apply_page, time_us, time_us + write_deadline, 8'd0};
    end
  end

  assign busy = apply_valid || store_valid || table_write || |program_request || pointers_closed != 5'd0 || pointers_forced != 5'd0 || pointers_freed != 5'd0;

endmodule
