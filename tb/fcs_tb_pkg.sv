// FCS testbench definitions

`timescale 1ns/1ps

package fcs_tb_pkg;

  localparam int CHANNELS = 16;
  localparam int DIES_PER_CHANNEL = 8;
  localparam int DIES = 128;
  localparam int UNIT_SLOTS = 16;
  localparam int CREDITS = 4;
  localparam int MAX_SUSPENDS = 4;
  localparam int READ_QUEUE_DEPTH = 12;
  localparam int RESET_TO_READY_CYCLES = 6;

  // cfg_clk cycles from rst_n rising to the acknowledge of a register access held back by the core reset
  localparam int RESET_TO_ACK_CFG_CYCLES = 8;

  // Minimum tick_us spacing of the interface guide (Registers)
  localparam int TICK_SPACING = 256;

  // Cycles from the 16th pointer beat after a read's acceptance to its issue, behind a program
  // that waits for room in the pointer queue (interface guide, Pointer stream)
  localparam int BLOCKED_READ_CYCLES = 4;

  // Command opcodes
  localparam logic [2:0] CMD_READ = 3'd0;
  localparam logic [2:0] CMD_PROGRAM = 3'd1;
  localparam logic [2:0] CMD_SUSPEND = 3'd2;
  localparam logic [2:0] CMD_RESUME = 3'd3;

  // Status event codes
  localparam logic [3:0] EV_READ_DONE = 4'd0;
  localparam logic [3:0] EV_PROGRAM_STARTED = 4'd1;
  localparam logic [3:0] EV_PROGRAM_DONE = 4'd2;
  localparam logic [3:0] EV_SUSPEND_ACK = 4'd3;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_WRITE_DEADLINE = 8'h01;
  localparam logic [7:0] REG_PROGRAM_AGE = 8'h02;
  localparam logic [7:0] REG_READ_STARVE = 8'h03;
  localparam logic [7:0] REG_READ_SUSPEND = 8'h04;
  localparam logic [7:0] REG_STORE_WATERMARK = 8'h05;
  localparam logic [7:0] REG_PAD_POINTER_LO = 8'h06;
  localparam logic [7:0] REG_PAD_POINTER_HI = 8'h07;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_TIME_US = 8'h09;
  localparam logic [7:0] REG_READS_ACCEPTED = 8'h10;
  localparam logic [7:0] REG_WRITES_ACCEPTED = 8'h11;
  localparam logic [7:0] REG_READS_ISSUED = 8'h12;
  localparam logic [7:0] REG_PROGRAMS_ISSUED = 8'h13;
  localparam logic [7:0] REG_PADDED_PROGRAMS = 8'h14;
  localparam logic [7:0] REG_SUSPENDS_ISSUED = 8'h15;
  localparam logic [7:0] REG_EVENT_ERRORS = 8'h16;
  localparam logic [31:0] ID_VALUE = 32'h46435301;

  // Reset values of the writable registers
  localparam int RESET_WRITE_DEADLINE = 1000;
  localparam int RESET_PROGRAM_AGE = 500;
  localparam int RESET_READ_STARVE = 8;
  localparam int RESET_READ_SUSPEND = 24;
  localparam int RESET_STORE_WATERMARK = 1536;

  // Die states as the sequencer sees the block's commands and its own events
  typedef enum logic [3:0] {
    VIEW_IDLE,
    VIEW_READING,
    VIEW_PROGRAM_ISSUED,
    VIEW_PROGRAMMING,
    VIEW_SUSPENDING,
    VIEW_SUSPENDED,
    VIEW_SUSPEND_READING,
    VIEW_RESUMING,
    VIEW_DONE_IDLE,
    VIEW_ENDING,
    VIEW_LATE_SUSPEND
  } die_view_t;

  // Sequencer program phases
  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_WAIT_BURST,
    PHASE_STARTING,
    PHASE_RUNNING,
    PHASE_SUSPENDING,
    PHASE_SUSPENDED,
    PHASE_DONE
  } program_phase_t;

  typedef struct packed {
    logic [63:0] payload;
    int accept_cycle;
    int accept_us;
    int seen_cycle;
  } read_record_t;

  typedef struct packed {
    logic [63:0] pointer;
    logic [23:0] page;
    int accept_cycle;
    int accept_us;
  } write_record_t;

  typedef struct packed {
    logic [6:0] die;
    logic [4:0] count;
    int issue_cycle;
    int model_index;
  } burst_record_t;

  function automatic logic [127:0] read_descriptor(logic [6:0] die, logic [63:0] payload);
    return {1'b0, die, 56'h0, payload};
  endfunction

  function automatic logic [127:0] write_descriptor(logic [6:0] die, logic [23:0] page, logic [63:0] pointer);
    return {1'b1, die, 32'h0, page, pointer};
  endfunction

  function automatic logic [31:0] status_event(logic [3:0] code, logic [6:0] die, logic suspended);
    return {code, 5'h0, die, 15'h0, suspended};
  endfunction

  function automatic string command_name(logic [2:0] opcode);
    case (opcode)
      CMD_READ: return "READ";
      CMD_PROGRAM: return "PROGRAM";
      CMD_SUSPEND: return "SUSPEND";
      CMD_RESUME: return "RESUME";
      default: return "UNKNOWN";
    endcase
  endfunction

  function automatic string view_name(die_view_t view);
    case (view)
      VIEW_IDLE: return "IDLE";
      VIEW_READING: return "READING";
      VIEW_PROGRAM_ISSUED: return "PROGRAM_ISSUED";
      VIEW_PROGRAMMING: return "PROGRAMMING";
      VIEW_SUSPENDING: return "SUSPENDING";
      VIEW_SUSPENDED: return "SUSPENDED";
      VIEW_SUSPEND_READING: return "SUSPEND_READING";
      VIEW_RESUMING: return "RESUMING";
      VIEW_DONE_IDLE: return "IDLE after PROGRAM_DONE";
      VIEW_ENDING: return "ENDING";
      VIEW_LATE_SUSPEND: return "late SUSPEND";
      default: return "UNKNOWN";
    endcase
  endfunction

endpackage
