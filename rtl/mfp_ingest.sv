module mfp_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         test_en,

  // motion stream
  input  logic [127:0] ms_tdata,
  input  logic         ms_tvalid,
  output logic         ms_tready,
  input  logic         ms_tlast,
  input  logic [16:0]  ms_tuser,

  // ring slots
  input  logic [7:0]   slot_busy,
  input  logic [7:0]   slot_release,
  output logic         alloc_valid,
  output logic [2:0]   alloc_slot,
  output logic         done_valid,
  output logic [2:0]   done_slot,
  output logic [6:0]   done_band,
  output logic [6:0]   done_col,
  output logic         done_first,
  output logic [2:0]   done_frame,
  output logic         done_error,
  output logic [2:0]   done_mask,
  output logic         offer_held,

  // sram write port, shared by the six macros
  output logic [5:0]   write_en,
  output logic [6:0]   write_addr,
  output logic [127:0] write_data
);

  // lowest free ring slot
  logic [7:0] free_onehot;
  logic [2:0] free_slot;

  always_comb begin
    free_onehot = 8'd0;
    free_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (~slot_busy[s]) begin
        free_onehot = 8'd1 << s;
        free_slot = 3'(s);
      end
    end
  end

  // port, a slot is claimed when the first beat of a record is accepted
  logic       accept;
  logic       record_start;
  logic       start_next;
  logic       none_free;
  logic       one_free;
  logic       full_next;

  assign accept = ms_tvalid & ms_tready;
  assign alloc_valid = accept & record_start;
  assign alloc_slot = free_slot;
  assign start_next = accept ? ms_tlast : record_start;

  // the stream inputs pass few gates to ms_tready, so the slot counts come from registers
  assign none_free = (slot_busy == 8'hFF);
  assign one_free = ((slot_busy | free_onehot) == 8'hFF) & ~none_free;
  assign full_next = (slot_release == 8'd0) & (none_free | (alloc_valid & one_free));

  logic       s1_valid;
  logic [2:0] record_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_start <= 1'b1;
      ms_tready <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      record_start <= start_next;
      ms_tready <= ~reset_next & ~(start_next & full_next);
      s1_valid <= accept;
    end

    if (alloc_valid) begin
      record_slot <= free_slot;
    end
  end

  // a first beat that cannot enter, which lets a full ring with every record needed or kept end its search
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_held <= 1'b0;
    end else begin
      offer_held <= ms_tvalid & record_start & ~ms_tready;
    end
  end

  // input register
  logic         s1_clock;
  logic [127:0] s1_data;
  logic [16:0]  s1_user;
  logic         s1_last;
  logic         s1_start;

  mfp_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_data <= ms_tdata;
    s1_user <= ms_tuser;
    s1_last <= ms_tlast;
    s1_start <= record_start;
  end

  // record check
  logic [1:0]  user_ref;
  logic [14:0] user_tag;
  logic [2:0]  ref_onehot;
  logic [3:0]  record_beat;
  logic [1:0]  record_ref;
  logic [14:0] record_tag;
  logic [2:0]  record_frame;
  logic        record_error;
  logic [2:0]  record_mask;
  logic [2:0]  frame_count;
  logic        run_end;
  logic [3:0]  beat;
  logic        tag_error;
  logic        order_error;
  logic        last_error;
  logic        error;
  logic [2:0]  mask;
  logic [14:0] tag;
  logic [2:0]  frame;

  assign user_ref = s1_user[1:0];
  assign user_tag = s1_user[16:2];
  assign ref_onehot = 3'b001 << user_ref;
  assign run_end = (record_beat == 4'd15);
  assign beat = (s1_start | run_end) ? 4'd0 : record_beat + 4'd1;
  assign tag_error = ~s1_start & (user_tag != record_tag);
  assign last_error = s1_last & (beat != 4'd15);
  assign error = (~s1_start & record_error) | tag_error | order_error | last_error;
  assign mask = (s1_start ? 3'd0 : record_mask) | ref_onehot;
  assign tag = s1_start ? user_tag : record_tag;

  // runs of one slot, slots strictly ascending, never 3
  always_comb begin
    if (user_ref == 2'd3) begin
      order_error = 1'b1;
    end else if (s1_start) begin
      order_error = 1'b0;
    end else if (run_end) begin
      order_error = (user_ref <= record_ref);
    end else begin
      order_error = (user_ref != record_ref);
    end
  end

  // frames are numbered by their first records
  always_comb begin
    if (~s1_start) begin
      frame = record_frame;
    end else if (s1_user[16]) begin
      frame = frame_count + 3'd1;
    end else begin
      frame = frame_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= 3'd0;
    end else if (s1_valid & s1_start) begin
      frame_count <= frame;
    end

    if (s1_valid) begin
      record_beat <= beat;
      record_ref <= user_ref;
      record_error <= error;
      record_mask <= mask;
      record_tag <= tag;
      record_frame <= frame;
    end
  end

  // write stage 1
  logic         w1_clock;
  logic         w1_valid;
  logic [127:0] w1_data;
  logic [6:0]   w1_addr;
  logic [2:0]   w1_pair;
  logic         w1_last;
  logic [14:0]  w1_tag;
  logic [2:0]   w1_frame;
  logic         w1_error;
  logic [2:0]   w1_mask;

  mfp_clock_gate u_w1_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (test_en),
    .gclk    (w1_clock)
  );

  always_ff @(posedge w1_clock) begin
    w1_data <= s1_data;
    w1_addr <= {record_slot, beat};
    w1_pair <= ref_onehot;
    w1_last <= s1_last;
    w1_tag <= tag;
    w1_frame <= frame;
    w1_error <= error;
    w1_mask <= mask;
  end

  // write stage 2, at the macros
  logic         w2_clock;
  logic [127:0] w2_data;
  logic [6:0]   w2_addr;
  logic [14:0]  w2_tag;
  logic [2:0]   w2_frame;
  logic         w2_error;
  logic [2:0]   w2_mask;

  mfp_clock_gate u_w2_gate (
    .clk     (clk),
    .en      (w1_valid),
    .test_en (test_en),
    .gclk    (w2_clock)
  );

  always_ff @(posedge w2_clock) begin
    w2_data <= w1_data;
    w2_addr <= w1_addr;
    w2_tag <= w1_tag;
    w2_frame <= w1_frame;
    w2_error <= w1_error;
    w2_mask <= w1_mask;
  end

  // valid bits on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
      write_en <= 6'd0;
      done_valid <= 1'b0;
    end else begin
      w1_valid <= s1_valid;
      for (int s = 0; s < 3; s++) begin
        write_en[2*s] <= w1_valid & w1_pair[s];
        write_en[2*s+1] <= w1_valid & w1_pair[s];
      end
      done_valid <= w1_valid & w1_last;
    end
  end

  // the record is reported in the cycle in which its last word is written
  assign write_addr = w2_addr;
  assign write_data = w2_data;
  assign done_slot = w2_addr[6:4];
  assign done_first = w2_tag[14];
  assign done_band = w2_tag[13:7];
  assign done_col = w2_tag[6:0];
  assign done_frame = w2_frame;
  assign done_error = w2_error;
  assign done_mask = w2_mask;

endmodule
