/^  OBS$/a\
    LAYER V8 ;\
     RECT  1.08 5.88 128.682 7.48 ;
