/^ *SDFH[^ ]* /,/;$/{
  /\.SE(/{
    x
    /tied/{
      x
      b
    }
    s/.*/tied/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
