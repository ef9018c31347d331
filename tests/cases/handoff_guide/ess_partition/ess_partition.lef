MACRO ess_partition
  SIZE 103.842 BY 120.42 ;
END ess_partition
