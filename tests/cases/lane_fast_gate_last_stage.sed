s/^    \.en      (in_valid | s1_valid | s2_valid | s3_valid | s4_valid),$/    .en      (in_valid | s1_valid | s2_valid | s3_valid),/
