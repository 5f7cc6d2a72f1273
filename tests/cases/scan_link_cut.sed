/^ *SDFH[^ ]* /,/;$/{
  /\.SI(/{
    x
    /cut/{
      x
      b
    }
    s/.*/cut/
    x
    s/\.SI([^)]*)/.SI(1'b0)/
  }
}
