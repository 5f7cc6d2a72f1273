module mfp_read #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_next,

  // pick, combinational from its r3 registers
  input  logic               pick_hit,
  input  logic [1:0]         pick_ref,
  input  logic [2:0]         pick_macro,
  input  logic [6:0]         pick_addr,
  input  logic               pick_half,

  // loader
  input  logic               load_read,
  input  logic [5:0]         load_ren,
  input  logic [6:0]         load_addr,
  input  logic [2:0]         lane_macro,
  output logic [LANES*32-1:0] lane_entry,

  // sram read ports
  output logic [5:0]         sram_ren,
  output logic [6:0]         sram_raddr,
  input  logic [383:0]       sram_rdata,

  // r4 sideband and active setup
  input  logic               r4_valid,
  input  logic [2:0]         r4_status,
  input  logic [167:0]       slot_ref_dist,

  // responses
  output logic               rsp_valid,
  output logic [31:0]        rsp_data,
  input  logic               rsp_ready,
  output logic               rsp_pop
);

  // read port, the loader runs only while no request is in flight
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      if (load_read) begin
        sram_ren[m] = load_ren[m];
      end else begin
        sram_ren[m] = pick_hit & (pick_macro == 3'(m));
      end
    end
  end

  assign sram_raddr = load_read ? load_addr : pick_addr;

  // load data, lane_macro is the macro of lane 0's entry
  always_comb begin
    lane_entry = '0;
    for (int m = 0; m <= 6 - LANES / 2; m++) begin
      if (lane_macro == 3'(m)) begin
        lane_entry = sram_rdata[64*m +: LANES*32];
      end
    end
  end

  // r4 registers
  logic       r4_hit;
  logic [1:0] r4_ref;
  logic [2:0] r4_macro;
  logic       r4_half;

  always_ff @(posedge clk) begin
    r4_hit <= pick_hit;
    r4_ref <= pick_ref;
    r4_macro <= pick_macro;
    r4_half <= pick_half;
  end

  // half select and reference offset
  logic [63:0] word;
  logic [31:0] entry;
  logic [2:0]  ref_frame;
  logic [55:0] ref_dist;
  logic [4:0]  offset;
  logic [31:0] response;

  always_comb begin
    word = sram_rdata[63:0];
    for (int m = 1; m < 6; m++) begin
      if (r4_macro == 3'(m)) begin
        word = sram_rdata[64*m +: 64];
      end
    end
  end

  assign entry = r4_half ? word[63:32] : word[31:0];
  assign ref_frame = entry[31:29];

  always_comb begin
    case (r4_ref)
      2'd1:    ref_dist = slot_ref_dist[111:56];
      2'd2:    ref_dist = slot_ref_dist[167:112];
      default: ref_dist = slot_ref_dist[55:0];
    endcase
  end

  always_comb begin
    offset = ref_dist[4:0];
    for (int f = 2; f < 8; f++) begin
      if (ref_frame == 3'(f)) begin
        offset = ref_dist[8*f-8 +: 5];
      end
    end
  end

  always_comb begin
    if (r4_status != 3'd0) begin
      response = {1'b0, 2'd0, r4_status, 26'd0};
    end else if (r4_hit) begin
      response = {1'b1, offset, entry[26:14], entry[12:0]};
    end else begin
      response = 32'd0;
    end
  end

  // output queue: the head register and a circular buffer of seven entries behind it
  logic [31:0] queue [7];
  logic [2:0]  queue_count;
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic        head_load;
  logic        from_queue;
  logic        head_fill;
  logic [2:0]  count_held;
  logic [2:0]  count_read;
  logic [2:0]  count_ready;
  logic [2:0]  count_idle;
  logic [2:0]  read_index_next;
  logic [31:0] head_next;

  assign rsp_pop = rsp_valid & rsp_ready;
  assign head_load = ~rsp_valid | rsp_ready;
  assign from_queue = (queue_count != 3'd0);
  assign head_fill = from_queue | r4_valid;
  assign head_next = from_queue ? queue[read_index] : response;

  // every response is written behind the head, and one that goes straight to the head is read past at
  // once; the next count and read index are formed for both values of rsp_ready, which only selects
  assign count_held = queue_count + 3'(r4_valid);
  assign count_read = count_held - 3'd1;
  assign count_ready = head_fill ? count_read : count_held;
  assign count_idle = (~rsp_valid & head_fill) ? count_read : count_held;
  assign read_index_next = (read_index == 3'd6) ? 3'd0 : read_index + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      queue_count <= 3'd0;
      read_index <= 3'd0;
      write_index <= 3'd0;
    end else begin
      if (head_load) begin
        rsp_valid <= ~reset_next & head_fill;
      end else begin
        rsp_valid <= ~reset_next;
      end

      queue_count <= rsp_ready ? count_ready : count_idle;

      if (head_load & head_fill) begin
        read_index <= read_index_next;
      end

      if (r4_valid) begin
        write_index <= (write_index == 3'd6) ? 3'd0 : write_index + 3'd1;
      end
    end

    if (head_load) begin
      rsp_data <= head_next;
    end

    for (int i = 0; i < 7; i++) begin
      if (r4_valid & (write_index == 3'(i))) begin
        queue[i] <= response;
      end
    end
  end

endmodule
