VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - first_q DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold3 HB2xp67_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - next_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
