# Bad layout for the clock check: one register behind ten extra buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10000 ) ;
COMPONENTS 15 ;
    - clock_root BUFx4_ASAP7_75t_L + PLACED ( 2000 5130 ) N ;
    - late_branch_0 BUFx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - late_branch_1 BUFx2_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - late_branch_2 BUFx2_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - late_branch_3 BUFx2_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - late_branch_4 BUFx2_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
    - late_branch_5 BUFx2_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - late_branch_6 BUFx2_ASAP7_75t_L + PLACED ( 35000 1080 ) N ;
    - late_branch_7 BUFx2_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
    - late_branch_8 BUFx2_ASAP7_75t_L + PLACED ( 45000 1080 ) N ;
    - late_branch_9 BUFx2_ASAP7_75t_L + PLACED ( 50000 1080 ) N ;
    - register_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 5130 ) N ;
    - register_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 5130 ) N ;
    - register_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5130 ) N ;
    - register_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 5130 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5130 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( register_0 CLK ) ( register_1 CLK ) ( register_2 CLK ) ( late_branch_0 A ) + USE CLOCK ;
    - late_branch_net_0 ( late_branch_0 Y ) ( late_branch_1 A ) + USE CLOCK ;
    - late_branch_net_1 ( late_branch_1 Y ) ( late_branch_2 A ) + USE CLOCK ;
    - late_branch_net_2 ( late_branch_2 Y ) ( late_branch_3 A ) + USE CLOCK ;
    - late_branch_net_3 ( late_branch_3 Y ) ( late_branch_4 A ) + USE CLOCK ;
    - late_branch_net_4 ( late_branch_4 Y ) ( late_branch_5 A ) + USE CLOCK ;
    - late_branch_net_5 ( late_branch_5 Y ) ( late_branch_6 A ) + USE CLOCK ;
    - late_branch_net_6 ( late_branch_6 Y ) ( late_branch_7 A ) + USE CLOCK ;
    - late_branch_net_7 ( late_branch_7 Y ) ( late_branch_8 A ) + USE CLOCK ;
    - late_branch_net_8 ( late_branch_8 Y ) ( late_branch_9 A ) + USE CLOCK ;
    - late_leaf ( late_branch_9 Y ) ( register_3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
