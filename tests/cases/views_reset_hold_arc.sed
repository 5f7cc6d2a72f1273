/^    pin("vrst_n") {$/a\
      timing() {\
        related_pin : "vclk";\
        timing_type : hold_rising;\
        rise_constraint(scalar) {\
          values("20");\
        }\
      }
