/^  OBS$/a\
    LAYER LVTN ;\
     RECT  10 10 20 20 ;
