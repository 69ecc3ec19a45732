// Top register file. It answers the top registers in the cycle after the
// request and forwards a head window access to that head's cfg port, where it
// waits for the head's acknowledge. HEAD_STATUS is read from the four heads'
// STATUS registers at once, so it always agrees with them.
module ssv_regfile (
  input  logic             clk,
  input  logic             rst_n,

  // core side of the register port
  input  logic             core_req,
  input  logic             core_write,
  input  logic [10:0]      core_addr,
  input  logic [31:0]      core_wdata,
  output logic             core_done,
  output logic [31:0]      core_rdata,

  // head windows
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  // list status
  input  logic             current_bank,
  input  logic             overflow,
  input  logic [9:0]       words_written,
  input  logic [7:0]       commit_count,
  input  logic             waiting,
  output logic             overflow_clear,

  // alarms
  input  logic [15:0]      alarm_status,
  input  logic [15:0]      alarm_mask,
  output logic [15:0]      alarm_clear,
  output logic             mask_write,
  output logic [15:0]      mask_data,

  // memory BIST
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic [13:0]      bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h55D1_0001;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_LIST_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ALARM_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ALARM_MASK = 10'h003;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h004;
  localparam logic [9:0] ADDR_HEAD_STATUS = 10'h005;

  localparam logic [7:0] HEAD_STATUS_OFFSET = 8'h0A;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WINDOW,
    ACCESS_STATUS
  } access_state_t;

  // Head acknowledge registers
  logic [3:0]       ack_seen;
  logic [3:0][31:0] rdata_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= '0;
      rdata_seen <= '0;
    end else begin
      ack_seen <= cfg_ack;
      rdata_seen <= cfg_rdata;
    end
  end

  // Request decode
  logic window;
  logic top_access;
  logic status_read;
  logic top_write;

  assign window = core_addr[10];
  assign status_read = !window && !core_write && (core_addr[9:0] == ADDR_HEAD_STATUS);
  assign top_access = core_req && !window && !status_read;
  assign top_write = top_access && core_write;

  // Top register reads
  logic [31:0] top_rdata;

  always_comb begin
    case (core_addr[9:0])
      ADDR_ID: top_rdata = ID_VALUE;
      ADDR_LIST_STATUS: top_rdata = {11'd0, waiting, commit_count, words_written, overflow, current_bank};
      ADDR_ALARM_STATUS: top_rdata = {16'd0, alarm_status};
      ADDR_ALARM_MASK: top_rdata = {16'd0, alarm_mask};
      ADDR_BIST_STATUS: top_rdata = {16'd0, bist_running, bist_done, bist_fail};
      default: top_rdata = '0;
    endcase
  end

  // Top register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_clear <= 1'b0;
      alarm_clear <= '0;
      mask_write <= 1'b0;
      mask_data <= '0;
    end else begin
      overflow_clear <= top_write && (core_addr[9:0] == ADDR_LIST_STATUS) && core_wdata[1];
      alarm_clear <= (top_write && (core_addr[9:0] == ADDR_ALARM_STATUS)) ? core_wdata[15:0] : 16'd0;
      mask_write <= top_write && (core_addr[9:0] == ADDR_ALARM_MASK);
      mask_data <= core_wdata[15:0];
    end
  end

  // Access sequence
  access_state_t   state;
  logic [1:0]      window_head;
  logic [3:0]      status_pending;
  logic [3:0][2:0] head_status;
  logic [3:0][2:0] status_returned;
  logic [3:0][2:0] status_final;

  for (genvar h = 0; h < 4; h++) begin : g_status
    assign status_returned[h] = rdata_seen[h][2:0];
    assign status_final[h] = ack_seen[h] ? status_returned[h] : head_status[h];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      window_head <= '0;
      status_pending <= '0;
      head_status <= '0;
      core_done <= 1'b0;
      core_rdata <= '0;
      cfg_req <= '0;
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      core_done <= 1'b0;
      cfg_req <= '0;

      case (state)
        ACCESS_IDLE: begin
          if (core_req && window) begin
            window_head <= core_addr[9:8];
            cfg_req[core_addr[9:8]] <= 1'b1;
            cfg_write[core_addr[9:8]] <= core_write;
            cfg_addr[core_addr[9:8]] <= core_addr[7:0];
            cfg_wdata[core_addr[9:8]] <= core_wdata;
            state <= ACCESS_WINDOW;
          end else if (core_req && status_read) begin
            status_pending <= 4'b1111;

            for (int h = 0; h < 4; h++) begin
              cfg_req[h] <= 1'b1;
              cfg_write[h] <= 1'b0;
              cfg_addr[h] <= HEAD_STATUS_OFFSET;
            end

            state <= ACCESS_STATUS;
          end else if (top_access) begin
            core_done <= 1'b1;
            core_rdata <= core_write ? 32'd0 : top_rdata;
          end
        end

        ACCESS_WINDOW: begin
          if (ack_seen[window_head]) begin
            core_done <= 1'b1;
            core_rdata <= core_write ? 32'd0 : rdata_seen[window_head];
            state <= ACCESS_IDLE;
          end
        end

        default: begin
          for (int h = 0; h < 4; h++) begin
            if (ack_seen[h] && status_pending[h]) begin
              head_status[h] <= status_returned[h];
            end
          end

          status_pending <= status_pending & ~ack_seen;

          if ((status_pending & ~ack_seen) == 4'd0) begin
            core_done <= 1'b1;
            core_rdata <= {
              16'd0,
              1'b0, status_final[3],
              1'b0, status_final[2],
              1'b0, status_final[1],
              1'b0, status_final[0]
            };
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
