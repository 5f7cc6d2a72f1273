s/^      5'd7:    return 15'd2340;$/      5'd7:    return 15'd2341;/
