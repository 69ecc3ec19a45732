// Four-phase register port on reg_clk, crossed to the core by a request and
// acknowledge handshake of its own. The reg_clk side holds the address and
// data while its request is up, and the core side takes them into its own
// registers on the synchronized request, runs one access on the register
// file and raises its acknowledge with the read data held. Either reset
// clears the reg_clk side, so the host's request is taken again once both
// sides are out of reset.
module ssv_reg_port (
  // register port, reg_clk side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register file, core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        core_req,
  output logic        core_write,
  output logic [10:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  // Reset of the reg_clk side
  logic core_rst_n_reg;
  logic port_rst_n;

  ssv_reset_sync u_core_reset (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_reg)
  );

  assign port_rst_n = reg_rst_n & core_rst_n_reg;

  // Crossings
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] held_rdata;

  ssv_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The acknowledge reads as high out of reset, so the reg_clk side never
  // starts a transfer before the synchronizer shows the core's real level.
  ssv_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // reg_clk side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKED
  } port_state_t;

  port_state_t port_state;
  logic        held_write;
  logic [10:0] held_addr;
  logic [31:0] held_wdata;
  logic        start;

  assign start = (port_state == PORT_IDLE) && reg_req && !acknowledge_seen;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= held_rdata;
            port_state <= PORT_ACKED;
          end
        end

        default: begin
          if (!reg_req && !acknowledge_seen) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // These registers have no reset, because the core side may be taking them
  // in when a reset of the reg_clk side alone arrives.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // core_clk side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKED
  } core_state_t;

  core_state_t core_state;
  logic        dropped;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_req <= 1'b0;
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
      held_rdata <= '0;
    end else begin
      core_req <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_req <= 1'b1;
            core_write <= held_write;
            core_addr <= held_addr;
            core_wdata <= held_wdata;
            dropped <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end

        // A request that falls before the access is done was dropped by a
        // reset of the reg_clk side, and a request seen after it is a new
        // transfer, so no acknowledge is given for this one.
        CORE_BUSY: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end

          if (core_done) begin
            held_rdata <= core_rdata;

            if (dropped || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACKED;
            end
          end
        end

        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
