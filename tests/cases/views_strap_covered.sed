/^  OBS$/a\
    LAYER V8 ;\
     RECT  1.08 5.88 137.376 7.48 ;
