// IEEE 1149.1 test access port with IDCODE, MBIST and BYPASS. Every Update-IR
// with MBIST drops the march request and raises it again a few tck cycles
// later, so that each load starts a march; the request stays up until another
// instruction is loaded or the TAP is reset, and the data register captures
// the march status brought over from core_clk. tdo is driven from a flop on
// the falling edge of tck and is 0 outside the two shift states.
module ssv_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // memory BIST, status from core_clk
  output logic        mbist_request,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [13:0] bist_fail
);

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1055D001;

  // Controller
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    // tms high
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: next_state = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    next_state = SELECT_DR;
        SELECT_DR:        next_state = SELECT_IR;
        CAPTURE_DR:       next_state = EXIT1_DR;
        SHIFT_DR:         next_state = EXIT1_DR;
        EXIT1_DR:         next_state = UPDATE_DR;
        PAUSE_DR:         next_state = EXIT2_DR;
        EXIT2_DR:         next_state = UPDATE_DR;
        UPDATE_DR:        next_state = SELECT_DR;
        SELECT_IR:        next_state = TEST_LOGIC_RESET;
        CAPTURE_IR:       next_state = EXIT1_IR;
        SHIFT_IR:         next_state = EXIT1_IR;
        EXIT1_IR:         next_state = UPDATE_IR;
        PAUSE_IR:         next_state = EXIT2_IR;
        EXIT2_IR:         next_state = UPDATE_IR;
        default:          next_state = SELECT_DR;
      endcase
    // tms low
    end else begin
      case (state)
        TEST_LOGIC_RESET: next_state = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    next_state = RUN_TEST_IDLE;
        SELECT_DR:        next_state = CAPTURE_DR;
        CAPTURE_DR:       next_state = SHIFT_DR;
        SHIFT_DR:         next_state = SHIFT_DR;
        EXIT1_DR:         next_state = PAUSE_DR;
        PAUSE_DR:         next_state = PAUSE_DR;
        EXIT2_DR:         next_state = SHIFT_DR;
        UPDATE_DR:        next_state = RUN_TEST_IDLE;
        SELECT_IR:        next_state = CAPTURE_IR;
        CAPTURE_IR:       next_state = SHIFT_IR;
        SHIFT_IR:         next_state = SHIFT_IR;
        EXIT1_IR:         next_state = PAUSE_IR;
        PAUSE_IR:         next_state = PAUSE_IR;
        EXIT2_IR:         next_state = SHIFT_IR;
        default:          next_state = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // March status
  logic [15:0] status;

  ssv_sync #(
    .WIDTH (16)
  ) u_status_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  ({bist_running, bist_done, bist_fail}),
    .data_out (status)
  );

  // Instruction register
  // The instruction is taken at the rising edge that leaves Update-IR. This
  // is half a cycle later than the standard's falling edge and cannot be
  // seen at tdo, since no data register is captured before Capture-DR.
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic [2:0] request_delay;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      instruction <= IDCODE;
      mbist_request <= 1'b0;
      request_delay <= '0;
    end else begin
      // Request low for seven tck cycles (350 ns), longer than the march
      // controller takes to see it fall and finish a stop (about 25 core
      // cycles), so that it is idle and armed when the request rises again.
      if (request_delay != '0) begin
        request_delay <= request_delay - 1'b1;
      end

      if (request_delay == 3'd1 && instruction == MBIST) begin
        mbist_request <= 1'b1;
      end

      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IDCODE;
          mbist_request <= 1'b0;
          request_delay <= '0;
        end

        CAPTURE_IR: begin
          instruction_shift <= 4'b0001;
        end

        SHIFT_IR: begin
          instruction_shift <= {tdi, instruction_shift[3:1]};
        end

        UPDATE_IR: begin
          instruction <= instruction_shift;
          mbist_request <= 1'b0;

          if (instruction_shift == MBIST) begin
            request_delay <= 3'd7;
          end else begin
            request_delay <= '0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Data registers
  // One shift register serves all three, with tdi entering at the top bit of
  // the selected length.
  logic [31:0] data_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:  data_shift <= IDCODE_VALUE;
        MBIST:   data_shift <= {16'd0, status};
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:  data_shift <= {tdi, data_shift[31:1]};
        MBIST:   data_shift[15:0] <= {tdi, data_shift[15:1]};
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= instruction_shift[0];
        SHIFT_DR: tdo <= data_shift[0];
        default:  tdo <= 1'b0;
      endcase
    end
  end

endmodule
