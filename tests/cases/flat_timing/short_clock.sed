s/-name clk -period 909 -waveform {0 454.5}/-name clk -period 800 -waveform {0 400}/
s/-name axil_clk -period 1818 -waveform {0 909}/-name axil_clk -period 1600 -waveform {0 800}/
