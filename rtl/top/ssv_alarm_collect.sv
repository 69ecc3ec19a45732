// Alarm lanes of the four heads, registered twice on the way to the north edge
module ssv_alarm_collect (
  input  logic             clk,
  input  logic             rst_n,

  // heads' alarm lanes
  input  logic [3:0]       head_alarm_valid,
  input  logic [3:0][1:0]  head_alarm_kind,
  input  logic [3:0][11:0] head_alarm_info,

  // alarm ports
  output logic [3:0]       alarm_valid,
  output logic [7:0]       alarm_kind,
  output logic [47:0]      alarm_info,
  output logic             alarm_irq,

  // ALARM_STATUS and ALARM_MASK
  output logic [15:0]      status,
  output logic [15:0]      mask,
  input  logic [15:0]      status_clear,
  input  logic             mask_write,
  input  logic [15:0]      mask_data
);

  // Boundary registers
  logic [3:0]       lane_valid;
  logic [3:0][1:0]  lane_kind;
  logic [3:0][11:0] lane_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_kind <= '0;
      lane_info <= '0;
    end else begin
      lane_valid <= head_alarm_valid;
      lane_kind <= head_alarm_kind;
      lane_info <= head_alarm_info;
    end
  end

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_valid <= '0;
      alarm_kind <= '0;
      alarm_info <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        alarm_valid[h] <= lane_valid[h];
        alarm_kind[2*h +: 2] <= lane_valid[h] ? lane_kind[h] : 2'd0;
        alarm_info[12*h +: 12] <= lane_valid[h] ? lane_info[h] : 12'd0;
      end
    end
  end

  // Sticky status
  // An event wins over a clear of the same bit in one cycle.
  logic [15:0] raised;

  always_comb begin
    raised = '0;

    for (int h = 0; h < 4; h++) begin
      raised[4*h + int'(lane_kind[h])] = lane_valid[h];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      mask <= '0;
      alarm_irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | raised;

      if (mask_write) begin
        mask <= mask_data;
      end

      alarm_irq <= |(status & mask);
    end
  end

endmodule
