MACRO ess_top
  SIZE 243.81 BY 520.02 ;
END ess_top
