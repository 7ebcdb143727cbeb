VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upwind_xct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 366000 244000 ) ;
COMPONENTS 19 ;
    - u_window.g_bank\[0\].u_sram.u_macro fakeram_256x128 + PLACED ( 52000 4160 ) N ;
    - u_window.g_bank\[1\].u_sram.u_macro fakeram_256x128 + PLACED ( 81720 4160 ) FS ;
    - u_core_reset.s\[0\] DFFASRHQNx1_ASAP7_75t_L + PLACED ( 243000 122000 ) N ;
    - ff_core_a SDFHx1_ASAP7_75t_L + PLACED ( 153000 122060 ) N ;
    - ff_core_b SDFHx1_ASAP7_75t_L + PLACED ( 155000 122060 ) N ;
    - ff_apb_a SDFHx1_ASAP7_75t_L + PLACED ( 243000 202070 ) N ;
    - ff_core_c SDFHx1_ASAP7_75t_L + PLACED ( 157000 122060 ) N ;
    - ff_apb_d SDFHx1_ASAP7_75t_L + PLACED ( 245000 202070 ) N ;
    - xct_lockup_2 DLLx1_ASAP7_75t_L + PLACED ( 247000 202070 ) N ;
    - ff_core_d SDFHx1_ASAP7_75t_L + PLACED ( 159000 122060 ) N ;
    - ff_apb_e SDFHx1_ASAP7_75t_L + PLACED ( 249000 202070 ) N ;
    - xct_lockup_3 DLLx1_ASAP7_75t_L + PLACED ( 251000 202070 ) N ;
    - ff_core_e SDFHx1_ASAP7_75t_L + PLACED ( 161000 122060 ) N ;
    - xct_lockup_3_1 DLLx1_ASAP7_75t_L + PLACED ( 163000 122060 ) N ;
    - ff_apb_f SDFHx1_ASAP7_75t_L + PLACED ( 253000 202070 ) N ;
    - ff_apb_g SDFHx1_ASAP7_75t_L + PLACED ( 255000 202070 ) N ;
    - xct_lockup_4 DLLx1_ASAP7_75t_L + PLACED ( 165000 122060 ) N ;
    - ff_core_f SDFHx1_ASAP7_75t_L + PLACED ( 167000 122060 ) N ;
    - intruder INVx1_ASAP7_75t_L + PLACED ( 69500 42020 ) N ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 240000 0 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 241000 0 ) N ;
    - scan_in[0] + NET si0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 238000 0 ) N ;
    - scan_out[0] + NET so0 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 239000 0 ) N ;
    - scan_in[1] + NET si1 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 242000 0 ) N ;
    - scan_out[1] + NET so1 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 243000 0 ) N ;
    - scan_in[2] + NET si2 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 244000 0 ) N ;
    - scan_out[2] + NET so2 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 245000 0 ) N ;
    - scan_in[3] + NET si3 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 246000 0 ) N ;
    - scan_out[3] + NET so3 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 247000 0 ) N ;
    - scan_in[4] + NET si4 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 248000 0 ) N ;
    - scan_out[4] + NET so4 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 249000 0 ) N ;
    - ct_tvalid + NET ctv + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 100000 244000 ) N ;
END PINS
NETS 22 ;
    - core_clk ( PIN core_clk ) ( ff_core_a CLK ) ( ff_core_b CLK ) ( ff_core_c CLK ) ( ff_core_d CLK ) ( ff_core_e CLK ) ( xct_lockup_3_1 CLK ) ( xct_lockup_4 CLK ) ( ff_core_f CLK ) ;
    - apb_clk ( PIN apb_clk ) ( ff_apb_a CLK ) ( ff_apb_d CLK ) ( xct_lockup_2 CLK ) ( ff_apb_e CLK ) ( xct_lockup_3 CLK ) ( ff_apb_f CLK ) ( ff_apb_g CLK ) ;
    - si0 ( PIN scan_in[0] ) ( ff_core_a SI ) ;
    - q0 ( ff_core_a QN ) ( ff_apb_a SI ) ;
    - so0 ( ff_apb_a QN ) ( PIN scan_out[0] ) ;
    - si1 ( PIN scan_in[1] ) ( ff_core_b SI ) ;
    - q1 ( ff_core_b QN ) ( ff_core_c SI ) ;
    - so1 ( ff_core_c QN ) ( PIN scan_out[1] ) ;
    - si2 ( PIN scan_in[2] ) ( ff_apb_d SI ) ;
    - q2a ( ff_apb_d QN ) ( xct_lockup_2 D ) ;
    - q2b ( xct_lockup_2 Q ) ( ff_core_d SI ) ;
    - so2 ( ff_core_d QN ) ( PIN scan_out[2] ) ;
    - si3 ( PIN scan_in[3] ) ( ff_apb_e SI ) ;
    - q3a ( ff_apb_e QN ) ( xct_lockup_3 D ) ;
    - q3b ( xct_lockup_3 Q ) ( ff_core_e SI ) ;
    - q3c ( ff_core_e QN ) ( xct_lockup_3_1 D ) ;
    - q3d ( xct_lockup_3_1 Q ) ( ff_apb_f SI ) ;
    - so3 ( ff_apb_f QN ) ( PIN scan_out[3] ) ;
    - si4 ( PIN scan_in[4] ) ( ff_apb_g SI ) ;
    - q4a ( ff_apb_g QN ) ( xct_lockup_4 D ) ;
    - q4b ( xct_lockup_4 Q ) ( ff_core_f SI ) ;
    - so4 ( ff_core_f QN ) ( PIN scan_out[4] ) ;
END NETS
END DESIGN
