VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- kept ( u1 X ) ( u2 A )
  + ROUTED met1 ( 1000 2000 ) ( 5000 * ) L1M1_PR
    NEW met1 ( 5000 2000 ) ( * 4000 ) L1M1_PR_R ;
- moved ( u3 X ) ( u4 A )
  + ROUTED met1 ( 8000 2000 ) L1M1_PR
    NEW met2 ( 8000 2000 ) ( 9000 * ) M1M2_PR ;
- renamed ( u5 X )
  + ROUTED met1 ( 12000 3000 0 ) L1M1_PR_M ;
END NETS
END DESIGN
