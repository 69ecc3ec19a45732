// The display-list link writes the words of its registered port into the back
// bank, one a cycle through a two-entry skid buffer, and the word with
// dl_last commits the list. It then takes no word until no head and no
// distributor read still uses the new back bank. Words beyond 512 are dropped
// with the overflow status set.
module ssv_link #(
  // The 4 cycles after reset, the 512-cycle band sweep, and 16 more for the
  // heads' later reset release and their port registers
  parameter int STARTUP_CYCLES = 532
) (
  input  logic        clk,
  input  logic        rst_n,

  // display-list port
  input  logic        dl_valid,
  input  logic [63:0] dl_data,
  input  logic        dl_last,
  output logic        dl_ready,

  // bank write port
  output logic        write_req,
  output logic        write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,

  // list state
  output logic        current_bank,
  output logic [1:0][9:0] bank_words,
  output logic [1:0][7:0] bank_sequence,
  input  logic [1:0]  bank_busy,

  // status
  output logic        overflow,
  input  logic        overflow_clear,
  output logic [9:0]  words_written,
  output logic [7:0]  commit_count,
  output logic        waiting,

  // memory BIST
  input  logic        bist_hold,
  input  logic        bist_done,
  output logic        link_idle
);

  localparam int COUNT_WIDTH = $clog2(STARTUP_CYCLES + 1);

  // Port registers
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (bist_done) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dl_valid && dl_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dl_data;
    in_last <= dl_last;
  end

  // Start-up hold
  // The port stays closed while the heads sweep their band buffers after the
  // core reset and after memory BIST. We count the sweep here because the
  // head reports it only through its registers.
  logic [COUNT_WIDTH-1:0] startup_count;
  logic                   started;

  assign started = startup_count == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= COUNT_WIDTH'(STARTUP_CYCLES);
    end else if (bist_done) begin
      startup_count <= COUNT_WIDTH'(STARTUP_CYCLES);
    end else if (!started) begin
      startup_count <= startup_count - 1'b1;
    end
  end

  // Skid buffer
  logic [1:0][64:0] skid_entry;
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;

  logic        back_bank;
  logic [64:0] skid_head;
  logic        candidate_valid;
  logic [63:0] candidate_data;
  logic        candidate_last;
  logic        open;
  logic        take;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;

  assign skid_head = skid_entry[skid_read];
  assign candidate_valid = (skid_count != 2'd0) || in_valid;
  assign candidate_data = (skid_count != 2'd0) ? skid_head[63:0] : in_data;
  assign candidate_last = (skid_count != 2'd0) ? skid_head[64] : in_last;

  assign back_bank = !current_bank;
  assign waiting = bank_busy[back_bank];
  assign open = started && !waiting && !bist_hold;
  assign take = open && candidate_valid;

  // A word that arrives while the buffer is empty and the link takes a word
  // goes straight through.
  assign skid_push = in_valid && !(take && (skid_count == 2'd0));
  assign skid_pop = take && (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else if (bist_done) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;

      if (skid_push) begin
        skid_write <= !skid_write;
      end

      if (skid_pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write] <= {in_last, in_data};
    end
  end

  // Ready
  // The port may still take one word at this edge and, if dl_ready stays
  // high, one more at the next, so dl_ready rises only with room for both.
  logic ready_next;

  assign ready_next = open
                   && !(take && candidate_last)
                   && ({1'b0, skid_count_next} + {2'b00, dl_ready} <= 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_ready <= 1'b0;
    end else if (bist_done) begin
      dl_ready <= 1'b0;
    end else begin
      dl_ready <= ready_next;
    end
  end

  // Bank write
  logic write_now;
  logic full;

  assign full = words_written[9];
  assign write_now = take && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req <= 1'b0;
    end else begin
      write_req <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_bank <= back_bank;
      write_addr <= words_written[8:0];
      write_data <= candidate_data;
    end
  end

  assign link_idle = !write_req;

  // List state and commit
  // The commit flips the current bank at the same edge as the last word is
  // registered for its write. The write lands one edge later, and a
  // distributor read of the new list reaches the SRAM two edges later at the
  // earliest.
  logic commit;

  assign commit = take && candidate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
      bank_words <= '0;
      bank_sequence <= '0;
      words_written <= '0;
      commit_count <= '0;
      overflow <= 1'b0;
    end else if (bist_done) begin
      current_bank <= 1'b0;
      bank_words <= '0;
      bank_sequence <= '0;
      words_written <= '0;
      commit_count <= '0;
      overflow <= 1'b0;
    end else begin
      if (commit) begin
        current_bank <= back_bank;
        bank_words[back_bank] <= words_written + {9'd0, !full};
        bank_sequence[back_bank] <= commit_count + 1'b1;
        commit_count <= commit_count + 1'b1;
        words_written <= '0;
      end else if (write_now) begin
        words_written <= words_written + 1'b1;
      end

      if (take && full) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end
    end
  end

endmodule
