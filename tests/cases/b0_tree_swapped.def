VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN b0_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 1000 ) ;

COMPONENTS 44 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - clkbuf_0 BUFx12f_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - clkbuf_1 BUFx12f_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - icg0 ICGx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - reg0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - reg1 SDFHx1_ASAP7_75t_R + PLACED ( 2600 270 ) N ;
    - reg2 SDFHx1_ASAP7_75t_R + PLACED ( 4200 270 ) N ;
    - reg3 SDFHx1_ASAP7_75t_R + PLACED ( 5800 270 ) N ;
    - reg4 SDFHx1_ASAP7_75t_R + PLACED ( 7400 270 ) N ;
    - reg5 SDFHx1_ASAP7_75t_R + PLACED ( 9000 270 ) N ;
    - reg6 SDFHx1_ASAP7_75t_R + PLACED ( 10600 270 ) N ;
    - reg7 SDFHx1_ASAP7_75t_R + PLACED ( 12200 270 ) N ;
    - reg8 SDFHx1_ASAP7_75t_R + PLACED ( 13800 270 ) N ;
    - reg9 SDFHx1_ASAP7_75t_R + PLACED ( 15400 270 ) N ;
    - g0 NAND2x1_ASAP7_75t_SL + PLACED ( 500 540 ) N ;
    - g1 INVx1_ASAP7_75t_SL + PLACED ( 1200 540 ) N ;
    - g2 BUFx2_ASAP7_75t_SL + PLACED ( 1900 540 ) N ;
    - g3 NOR2x1_ASAP7_75t_SL + PLACED ( 2600 540 ) N ;
    - g4 AND2x2_ASAP7_75t_SL + PLACED ( 3300 540 ) N ;
    - g5 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 540 ) N ;
    - g6 INVx1_ASAP7_75t_SL + PLACED ( 4700 540 ) N ;
    - g7 BUFx2_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - g8 NOR2x1_ASAP7_75t_SL + PLACED ( 6100 540 ) N ;
    - g9 AND2x2_ASAP7_75t_SL + PLACED ( 6800 540 ) N ;
    - g10 NAND2x1_ASAP7_75t_R + PLACED ( 7500 540 ) N ;
    - g11 INVx1_ASAP7_75t_R + PLACED ( 8200 540 ) N ;
    - g12 BUFx2_ASAP7_75t_R + PLACED ( 8900 540 ) N ;
    - g13 NOR2x1_ASAP7_75t_R + PLACED ( 9600 540 ) N ;
    - g14 AND2x2_ASAP7_75t_R + PLACED ( 10300 540 ) N ;
    - g15 NAND2x1_ASAP7_75t_R + PLACED ( 11000 540 ) N ;
    - g16 INVx1_ASAP7_75t_R + PLACED ( 11700 540 ) N ;
    - g17 BUFx2_ASAP7_75t_R + PLACED ( 12400 540 ) N ;
    - g18 NOR2x1_ASAP7_75t_R + PLACED ( 13100 540 ) N ;
    - g19 AND2x2_ASAP7_75t_R + PLACED ( 13800 540 ) N ;
    - g20 NAND2x1_ASAP7_75t_R + PLACED ( 14500 540 ) N ;
    - g21 INVx1_ASAP7_75t_R + PLACED ( 15200 540 ) N ;
    - g22 BUFx2_ASAP7_75t_R + PLACED ( 15900 540 ) N ;
    - g23 NOR2x1_ASAP7_75t_R + PLACED ( 16600 540 ) N ;
    - g24 AND2x2_ASAP7_75t_R + PLACED ( 17300 540 ) N ;
    - g25 NAND2x1_ASAP7_75t_R + PLACED ( 18000 540 ) N ;
    - g26 INVx1_ASAP7_75t_R + PLACED ( 18700 540 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 19000 0 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 19000 270 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS

NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_0 ( clkbuf_0 Y ) ( clkbuf_1 A ) ( icg0 CLK ) + USE CLOCK ;
    - clk_1 ( clkbuf_1 Y ) ( reg0 CLK ) ( reg1 CLK ) ( reg2 CLK ) ( reg3 CLK ) ( reg4 CLK ) + USE CLOCK ;
    - gclk ( icg0 GCLK ) ( reg5 CLK ) ( reg6 CLK ) ( reg7 CLK ) ( reg8 CLK ) ( reg9 CLK ) + USE CLOCK ;
    - d0 ( g0 Y ) ( reg0 D ) ;
    - d1 ( g1 Y ) ( reg1 D ) ;
    - d2 ( g2 Y ) ( reg2 D ) ;
    - d3 ( g3 Y ) ( reg3 D ) ;
    - d4 ( g4 Y ) ( reg4 D ) ;
    - d5 ( g5 Y ) ( reg5 D ) ;
    - d6 ( g6 Y ) ( reg6 D ) ;
    - d7 ( g7 Y ) ( reg7 D ) ;
    - d8 ( g8 Y ) ( reg8 D ) ;
    - d9 ( g9 Y ) ( reg9 D ) ;
END NETS

END DESIGN
