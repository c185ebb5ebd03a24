# tie nets that break each bound of tests/cases/ties_bad.tcl once
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ties_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 10 ;
    - tie_many TIEHIx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - load_many_0 BUFx2_ASAP7_75t_R + PLACED ( 11000 10260 ) N ;
    - load_many_1 BUFx2_ASAP7_75t_R + PLACED ( 11540 10260 ) N ;
    - load_many_2 BUFx2_ASAP7_75t_R + PLACED ( 12080 10260 ) N ;
    - load_many_3 BUFx2_ASAP7_75t_R + PLACED ( 12620 10260 ) N ;
    - load_many_4 BUFx2_ASAP7_75t_R + PLACED ( 13160 10260 ) N ;
    - tie_far TIELOx1_ASAP7_75t_R + PLACED ( 50000 10260 ) N ;
    - load_far BUFx2_ASAP7_75t_R + PLACED ( 90000 10260 ) N ;
    - tie_near TIELOx1_ASAP7_75t_R + PLACED ( 50000 30240 ) N ;
    - load_near BUFx2_ASAP7_75t_R + PLACED ( 51000 30240 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 3 ;
    - tie_many_net ( tie_many H ) ( load_many_0 A ) ( load_many_1 A ) ( load_many_2 A ) ( load_many_3 A ) ( load_many_4 A ) + USE SIGNAL ;
    - tie_far_net ( tie_far L ) ( load_far A ) + USE SIGNAL ;
    - tie_near_net ( tie_near L ) ( load_near A ) + USE SIGNAL ;
END NETS
END DESIGN
