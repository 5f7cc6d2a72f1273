`timescale 1ns / 1ps

module mfp_pick_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         test_en;
  logic         wr_valid;
  logic [1:0]   wr_pos;
  logic [7:0]   wr_base;
  logic [31:0]  wr_code;
  logic [8:0]   tgt_en;
  logic [71:0]  tgt_code;
  logic [71:0]  grp_hit;
  logic [215:0] grp_x;
  logic [5:0]   r2_role;
  logic         r2_valid;
  logic [8:0]   win_slot;
  logic         pick_hit;
  logic [1:0]   pick_ref;
  logic [1:0]   pick_pos;
  logic [5:0]   pick_entry;
  logic [2:0]   pick_macro;
  logic [6:0]   pick_addr;
  logic         pick_half;

  always #0.5 clk = ~clk;

  mfp_window #(.LANES(4)) window (.*);
  mfp_pick pick (.*);

  typedef struct {
    bit         valid;
    bit [2:0]   enable;
    logic [7:0] target [3];
    int         role [3];
    bit         hit;
    int         reference;
    int         position;
    int         entry;
    string      name;
  } request_t;

  typedef struct {
    bit         valid;
    int         position;
    int         base;
    logic [7:0] code [4];
  } write_t;

  logic [7:0] model [3][192];
  request_t   in_r2;
  request_t   in_r3;
  bit         reset_now = 1'b0;
  int         passed = 0;
  int         failed = 0;
  int         hits_checked = 0;
  int         level_count [4] = '{0, 0, 0, 0};

  // the last entry to land in projection order: reference, source row, role, column
  function automatic request_t flat_search(request_t request);
    request_t result = request;
    result.hit = 1'b0;
    for (int r = 0; r < 3; r++) begin
      for (int row = 0; row < 8; row++) begin
        for (int rank = 0; rank < 3; rank++) begin
          for (int p = 0; p < 3; p++) begin
            if (request.enable[p] && request.role[p] == rank) begin
              for (int x = 0; x < 8; x++) begin
                if (model[p][64 * r + 8 * row + x] == request.target[p]) begin
                  result.hit = 1'b1;
                  result.reference = r;
                  result.position = p;
                  result.entry = 8 * row + x;
                end
              end
            end
          end
        end
      end
    end
    if (!request.valid) result.hit = 1'b0;
    return result;
  endfunction

  task automatic check(request_t expected);
    logic [2:0] slot;
    bit         good;
    slot = win_slot[3 * expected.position +: 3];
    if (expected.hit) begin
      good = (pick_hit === 1'b1) && (pick_ref === 2'(expected.reference)) && (pick_pos === 2'(expected.position)) &&
             (pick_entry === 6'(expected.entry)) && (pick_macro === 3'(2 * expected.reference + expected.entry[1])) &&
             (pick_addr === {slot, 4'(expected.entry >> 2)}) && (pick_half === 1'(expected.entry[0]));
      hits_checked++;
    end else begin
      good = (pick_hit === 1'b0);
    end
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: hit %b ref %0d pos %0d entry %0d macro %0d addr %h half %b, expected hit %b ref %0d pos %0d entry %0d",
                 expected.name, pick_hit, pick_ref, pick_pos, pick_entry, pick_macro, pick_addr, pick_half,
                 expected.hit, expected.reference, expected.position, expected.entry);
      end
    end
  endtask

  // one cycle: check the request in R3, present R2 sideband, issue a new request, write
  task automatic tick(request_t request, write_t write);
    @(negedge clk);
    check(in_r3);

    rst = reset_now;
    if (reset_now) in_r2.hit = 1'b0;
    r2_valid = in_r2.valid;
    for (int p = 0; p < 3; p++) r2_role[2*p +: 2] = 2'(in_r2.role[p]);
    in_r3 = in_r2;

    // one copy of each position's target per reference, as ring control drives them
    tgt_en = {3{request.enable}};
    for (int r = 0; r < 3; r++) begin
      for (int p = 0; p < 3; p++) tgt_code[8*(3*r+p) +: 8] = request.target[p];
    end
    in_r2 = flat_search(request);

    wr_valid = write.valid;
    wr_pos = 2'(write.position);
    wr_base = 8'(write.base);
    for (int l = 0; l < 4; l++) wr_code[8*l +: 8] = write.code[l];
    if (write.valid) begin
      for (int l = 0; l < 4; l++) model[write.position][write.base + l] = write.code[l];
    end
  endtask

  function automatic request_t idle_request();
    request_t request;
    request.valid = 1'b0;
    request.enable = 3'b000;
    for (int p = 0; p < 3; p++) begin
      request.target[p] = 8'($urandom);
      request.role[p] = $urandom_range(0, 3);
    end
    request.name = "";
    return request;
  endfunction

  function automatic write_t no_write();
    write_t write;
    write.valid = 1'b0;
    write.position = $urandom_range(0, 2);
    write.base = 4 * $urandom_range(0, 47);
    for (int l = 0; l < 4; l++) write.code[l] = 8'($urandom);
    return write;
  endfunction

  // roles of the enabled positions are distinct; disabled positions may repeat one
  function automatic request_t random_request(logic [7:0] alphabet [8]);
    request_t request;
    int order [3] = '{0, 1, 2};
    order.shuffle();
    request.valid = ($urandom_range(0, 15) != 0);
    request.enable = 3'($urandom);
    for (int p = 0; p < 3; p++) begin
      request.target[p] = alphabet[$urandom_range(0, 7)];
      request.role[p] = request.enable[p] ? order[p] : $urandom_range(0, 3);
    end
    request.name = "random";
    return request;
  endfunction

  task automatic load_all(logic [7:0] alphabet [8], bit blank);
    write_t write;
    for (int p = 0; p < 3; p++) begin
      for (int base = 0; base < 192; base += 4) begin
        write.valid = 1'b1;
        write.position = p;
        write.base = base;
        for (int l = 0; l < 4; l++) begin
          write.code[l] = blank ? 8'hFF : ($urandom_range(0, 4) == 0) ? 8'hFF : alphabet[$urandom_range(0, 7)];
        end
        tick(idle_request(), write);
      end
    end
    win_slot = 9'($urandom);
  endtask

  // random contents from a few codes, so that most requests meet several matches
  task automatic run_random(int rounds);
    logic [7:0] alphabet [8];
    write_t     write;
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 8; k++) alphabet[k] = {3'($urandom), 5'($urandom_range(0, 23))};
      if (round % 4 == 0) alphabet[1] = alphabet[0];
      load_all(alphabet, 1'b0);
      for (int k = 0; k < 600; k++) begin
        write = no_write();
        if ($urandom_range(0, 7) == 0) begin
          write.valid = 1'b1;
          for (int l = 0; l < 4; l++) write.code[l] = alphabet[$urandom_range(0, 7)];
        end
        reset_now = ($urandom_range(0, 199) == 0);
        tick(random_request(alphabet), write);
        reset_now = 1'b0;
      end
    end
  endtask

  // two matching entries that differ first at a chosen level of the order
  task automatic run_pairs(int count);
    logic [7:0] alphabet [8];
    request_t   request;
    write_t     write;
    int         level;
    int         first_ref;
    int         first_pos;
    int         first_row;
    int         first_x;
    int         second_ref;
    int         second_pos;
    int         second_row;
    int         second_x;
    int         index [2];
    int         position [2];
    logic [7:0] code [3];
    int         order [3] = '{0, 1, 2};

    for (int k = 0; k < 8; k++) alphabet[k] = 8'hFF;
    load_all(alphabet, 1'b1);

    for (int trial = 0; trial < count; trial++) begin
      level = trial % 4;
      first_ref = $urandom_range(0, 2);
      first_pos = $urandom_range(0, 2);
      first_row = $urandom_range(0, 7);
      first_x = $urandom_range(0, 7);
      second_ref = first_ref;
      second_pos = first_pos;
      second_row = first_row;
      second_x = first_x;
      case (level)
        0: while (second_x == first_x) second_x = $urandom_range(0, 7);
        1: begin
          while (second_pos == first_pos) second_pos = $urandom_range(0, 2);
          second_x = $urandom_range(0, 7);
        end
        2: begin
          while (second_row == first_row) second_row = $urandom_range(0, 7);
          second_pos = $urandom_range(0, 2);
          second_x = $urandom_range(0, 7);
        end
        default: begin
          while (second_ref == first_ref) second_ref = $urandom_range(0, 2);
          second_pos = $urandom_range(0, 2);
          second_row = $urandom_range(0, 7);
          second_x = $urandom_range(0, 7);
        end
      endcase
      level_count[level]++;

      for (int p = 0; p < 3; p++) code[p] = {3'($urandom), 5'($urandom_range(0, 23))};
      position[0] = first_pos;
      position[1] = second_pos;
      index[0] = 64 * first_ref + 8 * first_row + first_x;
      index[1] = 64 * second_ref + 8 * second_row + second_x;

      // place both entries, then ask, then clear them again
      for (int i = 0; i < 2; i++) begin
        write.valid = 1'b1;
        write.position = position[i];
        write.base = index[i] & ~3;
        for (int l = 0; l < 4; l++) begin
          write.code[l] = model[position[i]][write.base + l];
        end
        write.code[index[i] & 3] = code[position[i]];
        tick(idle_request(), write);
      end

      order.shuffle();
      request.valid = 1'b1;
      request.enable = 3'b111;
      for (int p = 0; p < 3; p++) begin
        request.target[p] = code[p];
        request.role[p] = order[p];
      end
      request.name = (level == 0) ? "pair by column" : (level == 1) ? "pair by role" : (level == 2) ? "pair by row" : "pair by reference";
      tick(request, no_write());

      for (int i = 0; i < 2; i++) begin
        write.valid = 1'b1;
        write.position = position[i];
        write.base = index[i] & ~3;
        for (int l = 0; l < 4; l++) write.code[l] = 8'hFF;
        tick(idle_request(), write);
      end
    end
  endtask

  initial begin
    rst = 1'b1;
    test_en = 1'b0;
    wr_valid = 1'b0;
    wr_pos = '0;
    wr_base = '0;
    wr_code = '0;
    tgt_en = '0;
    tgt_code = '0;
    r2_role = '0;
    r2_valid = 1'b0;
    win_slot = '0;
    in_r2 = idle_request();
    in_r3 = idle_request();

    // the hit registers clear under reset
    reset_now = 1'b1;
    repeat (3) tick(idle_request(), no_write());
    reset_now = 1'b0;

    run_pairs(20000);
    run_random(40);
    repeat (3) tick(idle_request(), no_write());

    $display("pick: %0d hits checked, pairs by column %0d, role %0d, row %0d, reference %0d",
             hits_checked, level_count[0], level_count[1], level_count[2], level_count[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
