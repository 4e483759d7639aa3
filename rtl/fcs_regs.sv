// Configuration registers and counters

module fcs_regs (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        cfg_request,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        wake,

  output logic [15:0] write_deadline,
  output logic [15:0] program_age,
  output logic [5:0]  read_starve,
  output logic [5:0]  read_suspend,
  output logic [11:0] store_watermark,
  output logic [63:0] pad_pointer,

  input  logic        ftl_throttle,
  input  logic        hold_nonempty,
  input  logic [11:0] closed_pointers,
  input  logic [15:0] time_us,

  input  logic        read_accepted,
  input  logic        write_accepted,
  input  logic        read_issued,
  input  logic        program_issued,
  input  logic        padded_issued,
  input  logic        suspend_issued,
  input  logic [1:0]  event_errors
);

  localparam logic [31:0] BLOCK_ID = 32'h4643_5301;

  // synchronise the request level from the register port
  // The synchroniser has no reset: it follows the port's request through a
  // core reset, so that the acknowledge below can tell a cut access.
  logic request;

  fcs_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_request),
    .q     (request)
  );

  // perform one access per request, acknowledged by a level
  // The address, data and direction come from registers in the cfg_clk
  // domain that are held stable while the request is high. A core reset
  // performs no access and keeps an acknowledge, and the read data with it,
  // until the port drops its request, so an access acknowledged before the
  // reset completes with its data and one not yet performed waits for the
  // reset to end.
  logic access;

  assign access = rst_n && request && !cfg_ack;
  assign wake = request != cfg_ack;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      if (!request) begin
        cfg_ack <= 1'b0;
      end
    end else begin
      cfg_ack <= request;
    end
  end

  // configuration registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_deadline <= 16'd1000;
      program_age <= 16'd500;
      read_starve <= 6'd8;
      read_suspend <= 6'd24;
      store_watermark <= 12'd1536;
      pad_pointer <= '0;
    end else if (access && cfg_we) begin
      case (cfg_addr)
        8'h01: write_deadline <= cfg_wdata[15:0];
        8'h02: program_age <= cfg_wdata[15:0];
        8'h03: read_starve <= cfg_wdata[5:0];
        8'h04: read_suspend <= cfg_wdata[5:0];
        8'h05: store_watermark <= cfg_wdata[11:0];
        8'h06: pad_pointer[31:0] <= cfg_wdata;
        8'h07: pad_pointer[63:32] <= cfg_wdata;
        default: begin
        end
      endcase
    end
  end

  // event counters, on the free-running clock
  logic [31:0] reads_accepted;
  logic [31:0] writes_accepted;
  logic [31:0] reads_issued;
  logic [31:0] programs_issued;
  logic [31:0] padded_programs;
  logic [31:0] suspends_issued;
  logic [31:0] event_error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_accepted <= '0;
      writes_accepted <= '0;
      reads_issued <= '0;
      programs_issued <= '0;
      padded_programs <= '0;
      suspends_issued <= '0;
      event_error_count <= '0;
    end else begin
      if (read_accepted) begin
        reads_accepted <= reads_accepted + 32'd1;
      end
      if (write_accepted) begin
        writes_accepted <= writes_accepted + 32'd1;
      end
      if (read_issued) begin
        reads_issued <= reads_issued + 32'd1;
      end
      if (program_issued) begin
        programs_issued <= programs_issued + 32'd1;
      end
      if (padded_issued) begin
        padded_programs <= padded_programs + 32'd1;
      end
      if (suspend_issued) begin
        suspends_issued <= suspends_issued + 32'd1;
      end
      if (event_errors != 2'd0) begin
        event_error_count <= event_error_count + 32'(event_errors);
      end
    end
  end

  // read data for the access
  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = {16'd0, write_deadline};
      8'h02: read_value = {16'd0, program_age};
      8'h03: read_value = {26'd0, read_starve};
      8'h04: read_value = {26'd0, read_suspend};
      8'h05: read_value = {20'd0, store_watermark};
      8'h06: read_value = pad_pointer[31:0];
      8'h07: read_value = pad_pointer[63:32];
      8'h08: read_value = {4'd0, closed_pointers, 14'd0, hold_nonempty, ftl_throttle};
      8'h09: read_value = {16'd0, time_us};
      8'h10: read_value = reads_accepted;
      8'h11: read_value = writes_accepted;
      8'h12: read_value = reads_issued;
      8'h13: read_value = programs_issued;
      8'h14: read_value = padded_programs;
      8'h15: read_value = suspends_issued;
      8'h16: read_value = event_error_count;
      default: read_value = '0;
    endcase
  end

  // The read data has no reset: it changes only at an access, so it stays as
  // read while the acknowledge is high, through a core reset too.
  always_ff @(posedge gated_clk) begin
    if (access && !cfg_we) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
