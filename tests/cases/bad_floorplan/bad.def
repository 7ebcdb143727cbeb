VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upwind_xct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 366000 244000 ) ;
COMPONENTS 8 ;
    - u_window.g_bank\[0\].u_sram.u_macro fakeram_256x128 + PLACED ( 52000 4160 ) N ;
    - u_window.g_bank\[1\].u_sram.u_macro fakeram_256x128 + PLACED ( 81720 4160 ) FS ;
    - u_core_reset.s\[0\] DFFASRHQNx1_ASAP7_75t_L + PLACED ( 243000 122000 ) N ;
    - ff_core_a SDFHx1_ASAP7_75t_L + PLACED ( 153000 122060 ) N ;
    - ff_core_b SDFHx1_ASAP7_75t_L + PLACED ( 155000 122060 ) N ;
    - ff_apb_a SDFHx1_ASAP7_75t_L + PLACED ( 243000 202070 ) N ;
    - ff_core_c SDFHx1_ASAP7_75t_L + PLACED ( 157000 122060 ) N ;
    - intruder INVx1_ASAP7_75t_L + PLACED ( 69500 42020 ) N ;
END COMPONENTS
PINS 7 ;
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
    - ct_tvalid + NET ctv + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 100000 244000 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( ff_core_a CLK ) ( ff_core_b CLK ) ( ff_core_c CLK ) ;
    - apb_clk ( PIN apb_clk ) ( ff_apb_a CLK ) ;
    - si0 ( PIN scan_in[0] ) ( ff_core_a SI ) ;
    - q0 ( ff_core_a QN ) ( ff_apb_a SI ) ;
    - so0 ( ff_apb_a QN ) ( PIN scan_out[0] ) ;
    - si1 ( PIN scan_in[1] ) ( ff_core_b SI ) ;
    - q1 ( ff_core_b QN ) ( ff_core_c SI ) ;
    - so1 ( ff_core_c QN ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
