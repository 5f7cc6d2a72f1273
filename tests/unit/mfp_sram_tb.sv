`timescale 1ns / 1ps

module mfp_sram_tb;

  logic        clk = 1'b0;
  logic        read_en = 1'b0;
  logic [6:0]  read_addr = '0;
  logic [63:0] read_data;
  logic        write_en = 1'b0;
  logic [6:0]  write_addr = '0;
  logic [63:0] write_data = '0;

  always #0.5 clk = ~clk;

  mfp_sram dut (.*);

  // reference: a write takes effect at the rising edge that ends its cycle, so a read of the same
  // word in that cycle returns the old word
  logic [63:0] memory [128];
  logic [63:0] held;
  int          passed = 0;
  int          failed = 0;
  int          same_cycle = 0;
  int          next_cycle = 0;
  int          last_write = -1;

  // inputs change just after a rising edge, as from the block's own registers
  task automatic step(input bit read, input int raddr, input bit write, input int waddr, input logic [63:0] wdata);
    logic [63:0] want;
    read_en = read;
    read_addr = 7'(raddr);
    write_en = write;
    write_addr = 7'(waddr);
    write_data = wdata;
    @(posedge clk);
    want = read ? memory[raddr] : held;
    if (read && write && raddr == waddr) begin
      same_cycle++;
    end
    if (read && raddr == last_write && !(write && waddr == raddr)) begin
      next_cycle++;
    end
    if (write) begin
      memory[waddr] = wdata;
    end
    last_write = write ? waddr : -1;
    #0.1;
    if (read_data === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL read %b of %0d, write %b of %0d: got %h, expected %h", read, raddr, write, waddr, read_data, want);
      end
    end
    held = want;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  initial begin
    @(posedge clk);
    #0.1;

    // every word written once, then read back
    for (int a = 0; a < 128; a++) begin
      memory[a] = random_word();
      write_en = 1'b1;
      write_addr = 7'(a);
      write_data = memory[a];
      @(posedge clk);
      #0.1;
    end
    write_en = 1'b0;
    step(1'b1, 0, 1'b0, 0, '0);
    for (int a = 1; a < 128; a++) begin
      step(1'b1, a, 1'b0, 0, '0);
    end

    // a read in the cycle of a write to its word, then in the cycle after
    for (int a = 0; a < 128; a++) begin
      step(1'b1, a, 1'b1, a, random_word());
      step(1'b1, a, 1'b0, 0, '0);
      step(1'b0, 0, 1'b1, a, random_word());
      step(1'b1, a, 1'b1, (a + 1) % 128, random_word());
    end

    // random traffic on a few words, so that reads meet writes often
    for (int k = 0; k < 200000; k++) begin
      step(($urandom_range(0, 3) != 0), $urandom_range(0, 7), ($urandom_range(0, 1) != 0), $urandom_range(0, 7), random_word());
    end

    $display("sram: %0d reads of a word in its write cycle, %0d in the cycle after", same_cycle, next_cycle);
    if (same_cycle < 1000 || next_cycle < 1000) begin
      failed++;
      $display("FAIL too few reads next to a write of their word");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
