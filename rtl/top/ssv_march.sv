// March C- over all 14 SRAMs at once through the collars in their wrappers.
// A rising MBIST request holds the link, the distributor and the heads,
// waits until every port has been idle for two cycles, switches the collars
// and runs the march, then leaves by the same steps in reverse and pulses
// bist_done. A falling request stops the march at the next operation and
// takes the same exit, and the core reset clears the controller at once.
module ssv_march #(
  // Cycles from raising bist_hold until the idle inputs can be trusted. It
  // covers the port registers of a partition both ways and the head's own
  // reaction, because an idle that was sent before the hold arrived means
  // nothing.
  parameter int HOLD_SETTLE = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // MBIST request level from the TAP, asynchronous
  input  logic        request,

  // drain of the functional ports
  output logic        bist_hold,
  input  logic        link_idle,
  input  logic        distributor_idle,
  input  logic [3:0]  head_idle,
  output logic        bist_done,

  // collars of all 14 SRAMs
  output logic        bist_mode,
  output logic        bist_req,
  output logic        bist_write,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [13:0] bist_fail,

  // status
  output logic        running,
  output logic        done,
  output logic [13:0] fail
);

  localparam int IDLE_CYCLES = 2;

  // The last check comes two cycles after the last read and its fail flag
  // returns through the port registers of a partition, so we keep sampling
  // the flags this long before the collars switch back.
  localparam int CHECK_DRAIN = 16;

  // Request
  logic request_seen;
  logic armed;

  // The request reads as high out of reset, so a request that stayed up
  // through a core reset is not taken for a new one.
  ssv_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Position in the march
  // Every operation takes two cycles. A write is made in the first and a
  // read in the second, so the check of a read always falls in the second
  // cycle of the next operation, where bist_data carries the element's read
  // value and no write competes for it.
  logic [2:0] element;
  logic [8:0] index;
  logic       operation;
  logic       phase;
  logic       two_operations;
  logic       descending;
  logic       read_value;
  logic       operation_read;
  logic       operation_value;
  logic       last_step;

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_comb begin
    two_operations = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);
    operation_read = (element != 3'd0) && !operation;
    operation_value = operation ? !read_value : read_value;
    last_step = phase && (element == 3'd5) && (index == 9'd511);
  end

  // Sequence
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    FINISH,
    LEAVE
  } state_t;

  localparam logic [4:0] SETTLE_LAST = 5'(HOLD_SETTLE);
  localparam logic [4:0] IDLE_LAST = 5'(HOLD_SETTLE + IDLE_CYCLES - 1);
  localparam logic [4:0] GUARD_LAST = 5'(IDLE_CYCLES - 1);
  localparam logic [4:0] DRAIN_LAST = 5'(CHECK_DRAIN - 1);

  state_t     state;
  logic [4:0] count;
  logic       all_idle;
  logic       switched;
  logic       completed;
  logic       read_delayed;

  assign all_idle = link_idle && distributor_idle && (&head_idle);

`ifndef SYNTHESIS
  // Result before running falls
  // The TAP takes running, done and fail through a synchronizer for each
  // bit, so done and fail must be steady for the two cycles before running
  // falls. The checks start at the first reset, since the history flops
  // hold whatever the simulator started them with until then.
  logic        checking = 1'b0;
  logic        running_previous;
  logic [14:0] result_previous;
  logic        result_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b1;
      running_previous <= 1'b0;
      result_previous <= '0;
      result_held <= 1'b0;
    end else begin
      running_previous <= running;
      result_previous <= {done, fail};
      result_held <= {done, fail} == result_previous;

      if (checking && running_previous && !running) begin
        a_result_before_running : assert ({done, fail} == result_previous && result_held);
      end
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      armed <= 1'b0;
      switched <= 1'b0;
      completed <= 1'b0;
      element <= '0;
      index <= '0;
      operation <= 1'b0;
      phase <= 1'b0;
      bist_hold <= 1'b0;
      bist_done <= 1'b0;
      bist_mode <= 1'b0;
      bist_req <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
      read_delayed <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      bist_done <= 1'b0;
      bist_clear <= 1'b0;
      bist_req <= 1'b0;

      // Read checks
      read_delayed <= bist_req && !bist_write;
      bist_check <= read_delayed;

      // Fail flags
      if (switched) begin
        fail <= bist_fail;
      end

      case (state)
        IDLE: begin
          if (!request_seen) begin
            armed <= 1'b1;
          end

          if (armed && request_seen) begin
            armed <= 1'b0;
            bist_hold <= 1'b1;
            bist_clear <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            fail <= '0;
            completed <= 1'b0;
            count <= '0;
            state <= DRAIN;
          end
        end

        // Wait for idle ports
        DRAIN: begin
          if (!request_seen) begin
            count <= '0;
            state <= LEAVE;
          end else if (count < SETTLE_LAST) begin
            count <= count + 1'b1;
          end else if (!all_idle) begin
            count <= SETTLE_LAST;
          end else if (count == IDLE_LAST) begin
            bist_mode <= 1'b1;
            switched <= 1'b1;
            count <= '0;
            state <= ENTER;
          end else begin
            count <= count + 1'b1;
          end
        end

        // Collars switched, ports still quiet
        ENTER: begin
          if (!request_seen) begin
            count <= '0;
            state <= FINISH;
          end else if (count == GUARD_LAST) begin
            element <= '0;
            index <= '0;
            operation <= 1'b0;
            phase <= 1'b0;
            count <= '0;
            state <= MARCH;
          end else begin
            count <= count + 1'b1;
          end
        end

        // A stop waits for the end of an operation, so that a check still
        // due finds the element's read value on bist_data.
        MARCH: begin
          if (!request_seen && !phase) begin
            state <= FINISH;
          end else begin
            bist_req <= phase ? operation_read : !operation_read;
            bist_write <= !operation_read;
            bist_addr <= descending ? ~index : index;
            bist_data <= phase ? read_value : operation_value;

            // Advance
            phase <= !phase;

            if (phase) begin
              if (two_operations && !operation) begin
                operation <= 1'b1;
              end else begin
                operation <= 1'b0;
                index <= index + 1'b1;

                if (index == 9'd511) begin
                  element <= element + 1'b1;
                end
              end
            end

            if (last_step) begin
              completed <= 1'b1;
              state <= FINISH;
            end
          end
        end

        // Ports quiet before switching back
        // The TAP takes running, done and fail through a synchronizer for
        // each bit, so done and fail are final here, two cycles before
        // running falls, and a capture that reads running low reads them.
        FINISH: begin
          if (count == DRAIN_LAST) begin
            bist_mode <= 1'b0;
            switched <= 1'b0;
            done <= completed;
            count <= '0;
            state <= LEAVE;
          end else begin
            count <= count + 1'b1;
          end
        end

        // Ports quiet after switching back
        default: begin
          if (count == GUARD_LAST) begin
            bist_hold <= 1'b0;
            bist_done <= 1'b1;
            running <= 1'b0;
            count <= '0;
            state <= IDLE;
          end else begin
            count <= count + 1'b1;
          end
        end
      endcase
    end
  end

endmodule
