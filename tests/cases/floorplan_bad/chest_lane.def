VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chest_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160974 150120 ) ;
COMPONENTS 15 ;
    - u_pilot_buffer.g_sram\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 1080 65040 ) FN ;
    - u_pilot_buffer.g_sram\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 35748 65040 ) FN ;
    - u_pilot_buffer.g_sram\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 108432 65040 ) FN ;
    - u_pilot_buffer.g_sram\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 143154 65040 ) N ;
    - u_covariance.g_lag\[0\].u_bank.u_macro fakeregfile_32x46 + FIXED ( 15120 24624 ) N ;
    - u_covariance.g_lag\[1\].u_bank.u_macro fakeregfile_32x46 + FIXED ( 21222 24624 ) FN ;
    - u_covariance.g_lag\[2\].u_bank.u_macro fakeregfile_32x46 + FIXED ( 43308 24624 ) N ;
    - u_covariance.g_lag\[3\].u_bank.u_macro fakeregfile_32x46 + FIXED ( 49410 24624 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_intake.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60048 10260 ) N ;
    - u_intake.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 61020 10260 ) N ;
    - u_covariance.forward\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14040 30240 ) N ;
    - u_rotate.phase\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 120042 10260 ) N ;
    - u_rotate.phase\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 121014 10260 ) N ;
    - u_ctrl.u_reset_copy.sync_stage1\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 80028 10260 ) N ;
END COMPONENTS
PINS 9 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 60009 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 60204 100 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 60405 100 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 60588 100 ) N ;
    - scan_out[0] + NET chain_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 60801 100 ) N ;
    - scan_out[1] + NET chain_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 60972 100 ) N ;
    - scan_out[2] + NET chain_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 61209 100 ) N ;
    - scan_out[3] + NET tied_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 61356 100 ) N ;
    - est_valid + NET est_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + FIXED ( 150016 150020 ) N ;
END PINS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake.count\[0\]$_DFF_P_ SI ) ;
    - link_0 ( u_intake.count\[0\]$_DFF_P_ QN ) ( u_intake.count\[1\]$_DFF_P_ SI ) ;
    - chain_0 ( PIN scan_out[0] ) ( u_intake.count\[1\]$_DFF_P_ QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_covariance.forward\[0\]$_DFF_P_ SI ) ;
    - chain_1 ( PIN scan_out[1] ) ( u_covariance.forward\[0\]$_DFF_P_ QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_rotate.phase\[0\]$_DFF_P_ SI ) ;
    - chain_2 ( PIN scan_out[2] ) ( u_rotate.phase\[0\]$_DFF_P_ QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - est_valid ( PIN est_valid ) ( u_rotate.phase\[1\]$_DFF_P_ QN ) ;
END NETS
END DESIGN
