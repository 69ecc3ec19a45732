// Distributor of display-list records to the four heads. Each head has a
// context with its bank, its scan position and at most one band request, and
// the contexts share one read pipeline into the banks in rotation: a header
// read, then the three edge reads of a record whose head mask and bounding box
// meet the band. The word read is checked beside the banks and broadcast from
// a register to a four-word buffer for each head, in which every read in
// flight holds an entry, so a head that holds off its words never stops
// another. The header decision, the record-complete flag and the entry count
// sit in registers, so every read request comes from flops and the rotation
// and a context's next state fit in one cycle.
module ssv_distributor (
  input  logic              clk,
  input  logic              rst_n,

  // heads' band ports
  input  logic [3:0]        band_req,
  input  logic [3:0][6:0]   band_index,
  input  logic [3:0]        band_hold,
  output logic [3:0]        band_restart,
  output logic [3:0]        prim_valid,
  output logic [3:0][63:0]  prim_data,
  output logic [3:0]        prim_end,
  input  logic [3:0]        prim_ready,

  // list state from the link
  input  logic              current_bank,
  input  logic [1:0][9:0]   bank_words,
  input  logic [1:0][7:0]   bank_sequence,
  output logic [1:0]        bank_busy,

  // bank reads
  output logic              read_req,
  output logic              read_bank,
  output logic [8:0]        read_addr,
  input  logic [1:0][63:0]  read_data,

  // memory BIST
  input  logic              bist_hold,
  input  logic              bist_done,
  output logic              distributor_idle
);

  typedef enum logic [2:0] {
    STREAM_IDLE,
    STREAM_SCAN,
    STREAM_DECIDE,
    STREAM_EDGES,
    STREAM_FINISH
  } stream_state_t;

  // Boundary registers
  logic [3:0]      request_seen;
  logic [3:0][6:0] index_seen;
  logic [3:0]      hold_seen;
  logic [3:0]      ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
      index_seen <= '0;
      hold_seen <= '0;
      ready_seen <= '0;
    end else begin
      request_seen <= band_req;
      index_seen <= band_index;
      hold_seen <= band_hold;
      ready_seen <= prim_ready;
    end
  end

  // Read pipeline
  // Stage 1 drives the bank port, stage 2 is the SRAM access, stage 3 holds
  // the wrapper's read register and stage 4 is the broadcast register.
  logic        launch;
  logic [3:0]  grants;
  logic [1:0]  grant;
  logic        launch_bank;
  logic        launch_header;
  logic [8:0]  launch_addr;

  logic        stage1_valid;
  logic [1:0]  stage1_head;
  logic        stage1_bank;
  logic        stage1_header;
  logic        stage2_valid;
  logic [1:0]  stage2_head;
  logic        stage2_bank;
  logic        stage2_header;
  logic        stage3_valid;
  logic [1:0]  stage3_head;
  logic        stage3_bank;
  logic        stage3_header;
  logic [6:0]  stage3_band;
  logic        stage4_valid;
  logic [1:0]  stage4_head;
  logic        stage4_match;
  logic        stage4_last;
  logic [3:0][6:0] band;
  logic        header_match;
  logic        header_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (bist_done) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= launch;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // A head's band holds while any read of it is in flight, so the band of
  // the read register's word is taken a stage early.
  always_ff @(posedge clk) begin
    stage1_head <= grant;
    stage1_bank <= launch_bank;
    stage1_header <= launch_header;
    read_addr <= launch_addr;
    stage2_head <= stage1_head;
    stage2_bank <= stage1_bank;
    stage2_header <= stage1_header;
    stage3_head <= stage2_head;
    stage3_bank <= stage2_bank;
    stage3_header <= stage2_header;
    stage3_band <= band[stage2_head];
    stage4_head <= stage3_head;
    stage4_match <= header_match;
    stage4_last <= header_last;
  end

  assign read_req = stage1_valid;
  assign read_bank = stage1_bank;
  assign distributor_idle = !stage1_valid && !stage2_valid && !stage3_valid;

  // Word select and header check
  // Both banks' words are checked and the result selected after, to keep
  // the bank select and its fanout out of the compares. A band covers eight
  // lines, so the bounding box is compared with it in whole bands.
  logic [63:0] word;
  logic [1:0]  bank_match;

  for (genvar b = 0; b < 2; b++) begin : g_check
    logic [3:0] head_mask;
    logic [9:0] x_min;
    logic [9:0] x_max;
    logic [9:0] y_min;
    logic [9:0] y_max;

    assign head_mask = read_data[b][3:0];
    assign x_min = read_data[b][19:10];
    assign x_max = read_data[b][29:20];
    assign y_min = read_data[b][39:30];
    assign y_max = read_data[b][49:40];

    assign bank_match[b] = head_mask[stage3_head]
                        && (x_min <= x_max)
                        && (y_min <= y_max)
                        && (y_min[9:3] <= stage3_band)
                        && (y_max[9:3] >= stage3_band);
  end

  assign word = read_data[stage3_bank];
  assign header_match = bank_match[stage3_bank];
  assign header_last = word[63];

  // Broadcast register
  // It is placed beside the banks and drives the head buffers along the strip
  // with no logic in between, because head 3's buffer lies about 4 mm east.
  // A word is marked for a head only if it comes from the head's bank and no
  // move or end of memory BIST meets it, so a read from before either goes
  // no further.
  logic [63:0] broadcast_word;
  logic [3:0]  broadcast_write;
  logic [3:0]  arriving;
  logic [3:0]  move_now;
  logic        keep_word;

  assign keep_word = !stage3_header || header_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_write <= '0;
    end else if (bist_done) begin
      broadcast_write <= '0;
    end else begin
      broadcast_write <= arriving & {4{keep_word}};
    end
  end

  always_ff @(posedge clk) begin
    broadcast_word <= word;
  end

  // Head contexts
  stream_state_t [3:0] state;
  logic [3:0]          context_bank;
  logic [3:0][7:0]     position;
  logic [3:0][1:0]     edge_index;
  logic [3:0][6:0]     record_address;
  logic [3:0]          in_flight;
  logic [3:0]          wants_read;
  logic [3:0]          scanning;
  logic [3:0]          sending_edges;

  for (genvar h = 0; h < 4; h++) begin : g_head
    logic        start;
    logic        granted;
    logic        stage1_mine;
    logic        stage2_mine;
    logic        stage3_mine;
    logic        stage4_mine;
    logic        dropped;
    logic        marker_counted;
    logic [2:0]  reads_pending;
    logic [3:0]  entries_claimed;
    logic [2:0]  claimed;
    logic [2:0]  claimed_next;
    logic [2:0]  claimed_granted;
    logic [1:0]  freed;
    logic        room;
    logic        header_arrived;
    logic [9:0]  words_here;
    logic        start_bank;
    logic        first_complete;
    logic        next_complete;
    logic        advance;
    logic        matched;
    logic        record_complete;
    logic        final_record;
    logic        aborted;
    logic [7:0]  last_sequence;
    logic        new_list;
    logic        finish_now;

    logic        push;
    logic        pop;
    logic        flush;
    logic [3:0][63:0] buffer_word;
    logic [3:0]  buffer_end;
    logic [3:0]  buffer_new_list;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        checking;

    // A committed list moves a head at once while it holds no bank, or at
    // its next band 0 request while it does.
    assign move_now[h] = (context_bank[h] != current_bank) && !hold_seen[h];
    assign start = request_seen[h] && (state[h] == STREAM_IDLE);
    assign granted = grants[h];
    assign stage1_mine = stage1_valid && (stage1_head == 2'(h));
    assign stage2_mine = stage2_valid && (stage2_head == 2'(h));
    assign stage3_mine = stage3_valid && (stage3_head == 2'(h));
    assign stage4_mine = stage4_valid && (stage4_head == 2'(h));
    assign arriving[h] = stage3_mine && (stage3_bank == context_bank[h]) && !move_now[h];
    assign record_address[h] = position[h][6:0];
    assign scanning[h] = state[h] == STREAM_SCAN;
    assign sending_edges[h] = state[h] == STREAM_EDGES;

    // Record complete
    // The flag is registered with every change of the position or bank. The
    // link writes only a bank that no context points at, so the word count
    // of the context's bank holds in between. A record at position p is
    // complete when 4p + 3 < words, that is when p < words / 4.
    assign words_here = bank_words[context_bank[h]];
    assign start_bank = (move_now[h] || (index_seen[h] == 7'd0)) ? current_bank : context_bank[h];
    assign first_complete = bank_words[start_bank][9:2] != 8'd0;
    assign next_complete = (position[h] + 8'd1) < words_here[9:2];

    // Matching header and next record
    assign matched = !bist_done && (state[h] == STREAM_DECIDE) && header_arrived && !move_now[h] && stage4_match;
    assign advance = !bist_done
                  && ((granted && sending_edges[h] && (edge_index[h] == 2'd3) && !final_record)
                   || ((state[h] == STREAM_DECIDE) && header_arrived && !move_now[h] && !stage4_match && !stage4_last));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_complete <= 1'b0;
      end else if (start) begin
        record_complete <= first_complete;
      end else if (advance) begin
        record_complete <= next_complete;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        final_record <= 1'b0;
      end else if (matched) begin
        final_record <= stage4_last;
      end
    end

    assign new_list = (band[h] == 7'd0) && !aborted && (bank_sequence[context_bank[h]] != last_sequence);

    assign finish_now = (state[h] == STREAM_FINISH) && !in_flight[h] && (count != 3'd4) && !move_now[h] && !bist_done;

    // Reservation
    // Every read in flight holds a buffer entry until its word is written or
    // its header leaves the broadcast register without a match, so a word
    // never arrives at a full buffer and the pipeline never stalls. The
    // entries are counted in a register, so that the room comes from a flop.
    // The end marker reaches the count a cycle late, in the first idle
    // cycle, in which the context asks for no read.
    assign reads_pending = 3'(stage1_mine)
                         + 3'(stage2_mine)
                         + 3'(stage3_mine)
                         + 3'(stage4_mine);
    assign entries_claimed = {1'b0, count} + {1'b0, reads_pending};
    assign in_flight[h] = stage1_mine || stage2_mine || stage3_mine || broadcast_write[h];
    assign dropped = stage4_mine && !broadcast_write[h];
    assign room = claimed < 3'd4;

    // Both outcomes of the grant are summed ahead of it. A move takes no
    // grant, and the end of memory BIST clears the read that a grant starts.
    assign freed = 2'(pop) + 2'(dropped);

    always_comb begin
      if (bist_done) begin
        claimed_next = count_next;
        claimed_granted = claimed_next;
      end else if (flush) begin
        claimed_next = 3'(stage1_mine) + 3'(stage2_mine) + 3'(stage3_mine);
        claimed_granted = claimed_next;
      end else begin
        claimed_next = claimed + 3'(marker_counted) - 3'(freed);
        claimed_granted = claimed + 3'(marker_counted) + 3'd1 - 3'(freed);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        claimed <= '0;
        marker_counted <= 1'b0;
      end else begin
        marker_counted <= finish_now;

        if (granted) begin
          claimed <= claimed_granted;
        end else begin
          claimed <= claimed_next;
        end
      end
    end

    // Header arrival
    // The check of a header is registered beside the broadcast word, and
    // the context decides on it a cycle later from flops.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        header_arrived <= 1'b0;
      end else begin
        header_arrived <= arriving[h] && stage3_header && !bist_done;
      end
    end

    assign wants_read[h] = !bist_hold
                        && !move_now[h]
                        && room
                        && ((scanning[h] && record_complete) || sending_edges[h]);

    // Stream
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[h] <= STREAM_IDLE;
        context_bank[h] <= 1'b0;
        last_sequence <= '0;
        band[h] <= '0;
        position[h] <= '0;
        edge_index[h] <= '0;
        aborted <= 1'b0;
        band_restart[h] <= 1'b0;
      end else if (bist_done) begin
        context_bank[h] <= 1'b0;
        last_sequence <= '0;
        band_restart[h] <= 1'b0;

        if (state[h] != STREAM_IDLE) begin
          state[h] <= STREAM_FINISH;
          aborted <= 1'b1;
        end
      end else begin
        band_restart[h] <= move_now[h];

        if (move_now[h]) begin
          context_bank[h] <= current_bank;
          last_sequence <= bank_sequence[current_bank];
        end else if (start && (index_seen[h] == 7'd0)) begin
          context_bank[h] <= current_bank;
        end

        // A granted context is scanning or sending edges with no start or
        // move, so the grant, which settles late, picks the next state first.
        // A request that meets a move was made before the head saw the
        // restart, so it still gets its records and end marker.
        if (granted) begin
          if (state[h] == STREAM_SCAN) begin
            state[h] <= STREAM_DECIDE;
          end else begin
            edge_index[h] <= edge_index[h] + 1'b1;

            if (edge_index[h] == 2'd3) begin
              if (final_record) begin
                state[h] <= STREAM_FINISH;
              end else begin
                position[h] <= position[h] + 1'b1;
                state[h] <= STREAM_SCAN;
              end
            end
          end
        end else if (start) begin
          state[h] <= STREAM_SCAN;
          band[h] <= index_seen[h];
          position[h] <= '0;
          aborted <= 1'b0;
        end else if (move_now[h] && (state[h] != STREAM_IDLE)) begin
          state[h] <= STREAM_FINISH;
          aborted <= 1'b1;
        end else begin
          case (state[h])
            STREAM_SCAN: begin
              if (!record_complete) begin
                state[h] <= STREAM_FINISH;
              end
            end

            STREAM_DECIDE: begin
              if (header_arrived) begin
                if (stage4_match) begin
                  state[h] <= STREAM_EDGES;
                  edge_index[h] <= 2'd1;
                end else if (stage4_last) begin
                  state[h] <= STREAM_FINISH;
                end else begin
                  position[h] <= position[h] + 1'b1;
                  state[h] <= STREAM_SCAN;
                end
              end
            end

            STREAM_FINISH: begin
              if (finish_now) begin
                state[h] <= STREAM_IDLE;

                if ((band[h] == 7'd0) && !aborted) begin
                  last_sequence <= bank_sequence[context_bank[h]];
                end
              end
            end

            default: begin
            end
          endcase
        end
      end
    end

    // Word buffer
    // Words of a stream that a move or the end of memory BIST cuts short are
    // flushed, and its end marker follows, because the head drops words up
    // to that marker after its own restart. The end marker never meets a
    // broadcast word, since it waits until no read of its head is in flight.
    assign push = broadcast_write[h] || finish_now;
    assign flush = (move_now[h] || bist_done) && (state[h] != STREAM_IDLE);
    assign count_next = flush ? 3'd0 : count + {2'd0, push} - {2'd0, pop};

    // Pointers and buffer rules
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        a_entry_reserved : assert (entries_claimed <= 4'd4);
        a_marker_alone : assert (!(finish_now && broadcast_write[h]));
        a_word_in_stream : assert (!(broadcast_write[h] && (state[h] == STREAM_IDLE)));
        a_claim_count : assert ({1'b0, claimed} + 4'(marker_counted) == entries_claimed);
        a_complete_current : assert ((state[h] != STREAM_SCAN) || (record_complete == ({position[h], 2'b11} < words_here)));

        count <= count_next;

        if (flush) begin
          write_pointer <= '0;
          read_pointer <= '0;
        end else begin
          if (push) begin
            write_pointer <= write_pointer + 1'b1;
          end

          if (pop) begin
            read_pointer <= read_pointer + 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (broadcast_write[h]) begin
        buffer_word[write_pointer] <= broadcast_word;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        buffer_end[write_pointer] <= finish_now;
        buffer_new_list[write_pointer] <= new_list;
      end
    end

    // Output register
    // The head's ready returns one cycle late through its boundary register,
    // so a word is offered for one cycle and then held back until its outcome
    // is seen, and it is never offered twice while it may have been taken. A
    // refused word is offered again two and three cycles later in turn,
    // because a head with one free slot toggles its ready every cycle and a
    // fixed retry could keep meeting its low cycles.
    logic retry_late;
    logic retry_wait;

    assign pop = (count != 3'd0) && ((!prim_valid[h] && !checking && !retry_wait) || (checking && ready_seen[h]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prim_valid[h] <= 1'b0;
        checking <= 1'b0;
        retry_late <= 1'b0;
        retry_wait <= 1'b0;
      end else if (prim_valid[h]) begin
        prim_valid[h] <= 1'b0;
        checking <= 1'b1;
      end else if (checking) begin
        checking <= 1'b0;

        if (ready_seen[h]) begin
          prim_valid[h] <= pop;
        end else begin
          prim_valid[h] <= !retry_late;
          retry_wait <= retry_late;
          retry_late <= !retry_late;
        end
      end else if (retry_wait) begin
        retry_wait <= 1'b0;
        prim_valid[h] <= 1'b1;
      end else begin
        prim_valid[h] <= pop;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prim_data[h] <= '0;
        prim_end[h] <= 1'b0;
      end else if (pop && buffer_end[read_pointer]) begin
        prim_data[h] <= {63'd0, buffer_new_list[read_pointer]};
        prim_end[h] <= 1'b1;
      end else if (pop) begin
        prim_data[h] <= buffer_word[read_pointer];
        prim_end[h] <= 1'b0;
      end
    end
  end

  // Rotation
  // A head that is sending the edges of a record keeps the port until the
  // record is read, and otherwise the port passes to the next head that
  // wants it. The pointer marks the last head served, one-hot. The heads
  // that each head gives way to are decoded from flops, so that the grant
  // is only a few gates behind the requests.
  logic [3:0]      pointer;
  logic [3:0]      keeps_port;
  logic [3:0][3:0] pointer_passed;
  logic [3:0][3:0] gives_way;
  logic [3:0]      blocked;

  assign keeps_port = pointer & sending_edges;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pointer_passed[h][0] = 1'b0;
      gives_way[h][h] = 1'b0;

      for (int step = 1; step < 4; step++) begin
        pointer_passed[h][step] = pointer_passed[h][step - 1] || pointer[(h + 4 - step) % 4];
        gives_way[h][(h + 4 - step) % 4] = !keeps_port[h] && (!pointer_passed[h][step] || keeps_port[(h + 4 - step) % 4]);
      end

      blocked[h] = |(gives_way[h] & wants_read);
    end
  end

  assign grants = wants_read & ~blocked;
  assign launch = |wants_read;
  assign grant = {grants[3] || grants[2], grants[3] || grants[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 4'b0001;
    end else if (launch) begin
      pointer <= grants;
    end
  end

  assign launch_bank = |(grants & context_bank);
  assign launch_header = |(grants & scanning);

  always_comb begin
    launch_addr = '0;

    for (int h = 0; h < 4; h++) begin
      launch_addr = launch_addr | ({9{grants[h]}} & {record_address[h], scanning[h] ? 2'b00 : edge_index[h]});
    end
  end

  // Bank use
  // A bank is in use while a head context points at it or a read of it is
  // in the pipeline, and the link writes only a bank out of use.
  always_comb begin
    bank_busy = '0;

    for (int h = 0; h < 4; h++) begin
      bank_busy[context_bank[h]] = 1'b1;
    end

    if (stage1_valid) begin
      bank_busy[stage1_bank] = 1'b1;
    end

    if (stage2_valid) begin
      bank_busy[stage2_bank] = 1'b1;
    end

    if (stage3_valid) begin
      bank_busy[stage3_bank] = 1'b1;
    end
  end

endmodule
