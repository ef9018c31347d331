# Cells of the constructed level: kit names, sizes in sites of 0.054 um
VERSION 5.8 ;
SITE core
  SIZE 0.054 BY 0.27 ;
END core
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END INVx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END BUFx2_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END NAND2x1_ASAP7_75t_L
MACRO NAND2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END NAND2x2_ASAP7_75t_L
MACRO NOR2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END NOR2x1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.242 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END SDFHx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END TIELOx1_ASAP7_75t_L
MACRO ICGx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.864 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END ICGx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END FILLER_ASAP7_75t_L
END LIBRARY
