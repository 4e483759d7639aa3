// Issue arbiter takes only held commands

module issue_take (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  next_valid,
  input  logic [31:0]  next_kind,
  input  logic [47:0]  next_die,
  input  logic [63:0]  next_entry,
  input  logic [79:0]  next_count,
  input  logic [79:0]  next_class,
  input  logic [15:0]  channel_open,
  input  logic         issue_open,
  input  logic [1:0]   payload_busy,
  input  logic         program_blocked,
  input  logic [127:0] payload_data,
  input  logic [23:0]  table_page,
  input  logic         iss_ready
);

  logic [15:0] next_take;
  logic [1:0]  payload_read;
  logic [13:0] payload_row;
  logic        table_read;
  logic [6:0]  table_die;
  logic        program_launch;
  logic [6:0]  program_die;
  logic [4:0]  program_count;
  logic        iss_valid;
  logic [95:0] iss_data;
  logic        read_issued;
  logic        program_issued;
  logic        padded_issued;
  logic        suspend_issued;
  logic        program_transferred;
  logic        busy;

  fcs_issue u_issue (.*);

  // check every state, reachable or not
  always_comb begin
    assert ((next_take & ~(next_valid & channel_open)) == 16'b0);
  end

endmodule
