# Cell origin cases: the classes and sizes of the kit's cells that the cases use
VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_R
MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.270 ;
END BUFx4_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
END NAND2x1_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
END NAND2x1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.242 BY 0.270 ;
END SDFHx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.270 ;
END TIELOx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
END FILLER_ASAP7_75t_R
MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.162 BY 0.270 ;
END DECAPx1_ASAP7_75t_R
MACRO fakeram_256x64
  SIZE 16.720 BY 42.000 ;
  CLASS BLOCK ;
END fakeram_256x64
