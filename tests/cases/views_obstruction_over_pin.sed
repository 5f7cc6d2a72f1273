/^  OBS$/a\
    LAYER M4 ;\
     RECT  0 40.8 0.084 40.824 ;
