/^ *if (reset) begin$/,/^ *end else begin$/{
  /queue_count <= 3'd0;/d
}
