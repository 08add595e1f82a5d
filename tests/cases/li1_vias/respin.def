VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
- kept ( u1 X ) ( u2 A )
  + ROUTED met1 ( 1000 2000 ) ( 5000 * ) L1M1_PR
    NEW met1 ( 5000 2000 ) ( * 4000 ) L1M1_PR_R ;
- moved ( u3 X ) ( u4 A )
  + ROUTED met1 ( 8000 2000 ) ( * 2500 ) L1M1_PR
    NEW met2 ( 8000 2000 ) ( 9000 * ) M1M2_PR ;
- new_name ( u5 X ) ( s1 A )
  + ROUTED met1 ( 12000 3000 0 ) L1M1_PR_M
    NEW met1 ( 12000 3000 ) ( 15000 * ) L1M1_PR ;
END NETS
END DESIGN
