0,/ fakeregfile_128x64 + \(FIXED\|PLACED\) \((.*)\) N ;/s// fakeregfile_128x64 + \1 \2 FN ;/
