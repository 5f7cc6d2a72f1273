s/^  logic \[7:0\] slot_ready;$/  logic [7:0] slot_ready;\n  logic [7:0] slot_ready_late;/
s/^      live\[s\] = slot_ready\[s\] & /      live[s] = slot_ready_late[s] \& /
/^  \/\/ arrival queue$/i\
  always_ff @(posedge clk) begin\
    slot_ready_late <= slot_ready;\
  end\

