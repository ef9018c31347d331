VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ess_partition
  FOREIGN ess_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 158.544 BY 79.11 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.552 0.07 39.584 ;
    END
  END clk_core
  PIN credit_return
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.424 0.069 63.456 ;
    END
  END credit_return
  PIN dispatch_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 8.768 0.069 8.8 ;
    END
  END dispatch_index[0]
  PIN dispatch_index[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 13.248 0.069 13.28 ;
    END
  END dispatch_index[10]
  PIN dispatch_index[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 13.696 0.069 13.728 ;
    END
  END dispatch_index[11]
  PIN dispatch_index[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 14.144 0.069 14.176 ;
    END
  END dispatch_index[12]
  PIN dispatch_index[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 14.592 0.069 14.624 ;
    END
  END dispatch_index[13]
  PIN dispatch_index[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 15.04 0.069 15.072 ;
    END
  END dispatch_index[14]
  PIN dispatch_index[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 15.488 0.069 15.52 ;
    END
  END dispatch_index[15]
  PIN dispatch_index[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 15.936 0.069 15.968 ;
    END
  END dispatch_index[16]
  PIN dispatch_index[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 16.384 0.069 16.416 ;
    END
  END dispatch_index[17]
  PIN dispatch_index[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 16.832 0.069 16.864 ;
    END
  END dispatch_index[18]
  PIN dispatch_index[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 17.28 0.069 17.312 ;
    END
  END dispatch_index[19]
  PIN dispatch_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.216 0.069 9.248 ;
    END
  END dispatch_index[1]
  PIN dispatch_index[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 17.728 0.069 17.76 ;
    END
  END dispatch_index[20]
  PIN dispatch_index[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 18.176 0.069 18.208 ;
    END
  END dispatch_index[21]
  PIN dispatch_index[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 18.624 0.069 18.656 ;
    END
  END dispatch_index[22]
  PIN dispatch_index[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 19.072 0.069 19.104 ;
    END
  END dispatch_index[23]
  PIN dispatch_index[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 19.52 0.069 19.552 ;
    END
  END dispatch_index[24]
  PIN dispatch_index[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 19.968 0.069 20 ;
    END
  END dispatch_index[25]
  PIN dispatch_index[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 20.416 0.069 20.448 ;
    END
  END dispatch_index[26]
  PIN dispatch_index[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 20.864 0.069 20.896 ;
    END
  END dispatch_index[27]
  PIN dispatch_index[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 21.312 0.069 21.344 ;
    END
  END dispatch_index[28]
  PIN dispatch_index[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 21.76 0.069 21.792 ;
    END
  END dispatch_index[29]
  PIN dispatch_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.664 0.069 9.696 ;
    END
  END dispatch_index[2]
  PIN dispatch_index[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 22.208 0.069 22.24 ;
    END
  END dispatch_index[30]
  PIN dispatch_index[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 22.656 0.069 22.688 ;
    END
  END dispatch_index[31]
  PIN dispatch_index[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 23.104 0.069 23.136 ;
    END
  END dispatch_index[32]
  PIN dispatch_index[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 23.552 0.069 23.584 ;
    END
  END dispatch_index[33]
  PIN dispatch_index[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 24 0.069 24.032 ;
    END
  END dispatch_index[34]
  PIN dispatch_index[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 24.448 0.069 24.48 ;
    END
  END dispatch_index[35]
  PIN dispatch_index[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 24.896 0.069 24.928 ;
    END
  END dispatch_index[36]
  PIN dispatch_index[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 25.344 0.069 25.376 ;
    END
  END dispatch_index[37]
  PIN dispatch_index[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 25.792 0.069 25.824 ;
    END
  END dispatch_index[38]
  PIN dispatch_index[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 26.24 0.069 26.272 ;
    END
  END dispatch_index[39]
  PIN dispatch_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 10.112 0.069 10.144 ;
    END
  END dispatch_index[3]
  PIN dispatch_index[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 26.688 0.069 26.72 ;
    END
  END dispatch_index[40]
  PIN dispatch_index[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 27.136 0.069 27.168 ;
    END
  END dispatch_index[41]
  PIN dispatch_index[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 27.584 0.069 27.616 ;
    END
  END dispatch_index[42]
  PIN dispatch_index[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 28.032 0.069 28.064 ;
    END
  END dispatch_index[43]
  PIN dispatch_index[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 28.48 0.069 28.512 ;
    END
  END dispatch_index[44]
  PIN dispatch_index[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 28.928 0.069 28.96 ;
    END
  END dispatch_index[45]
  PIN dispatch_index[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 29.376 0.069 29.408 ;
    END
  END dispatch_index[46]
  PIN dispatch_index[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 29.824 0.069 29.856 ;
    END
  END dispatch_index[47]
  PIN dispatch_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 10.56 0.069 10.592 ;
    END
  END dispatch_index[4]
  PIN dispatch_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 11.008 0.069 11.04 ;
    END
  END dispatch_index[5]
  PIN dispatch_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 11.456 0.069 11.488 ;
    END
  END dispatch_index[6]
  PIN dispatch_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 11.904 0.069 11.936 ;
    END
  END dispatch_index[7]
  PIN dispatch_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 12.352 0.069 12.384 ;
    END
  END dispatch_index[8]
  PIN dispatch_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 12.8 0.069 12.832 ;
    END
  END dispatch_index[9]
  PIN dispatch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.872 0.069 63.904 ;
    END
  END dispatch_valid
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.864 0.084 72.888 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.544 0.084 68.568 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.112 0.084 68.136 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.68 0.084 67.704 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.248 0.084 67.272 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.816 0.084 66.84 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.384 0.084 66.408 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.952 0.084 65.976 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.52 0.084 65.544 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.088 0.084 65.112 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.656 0.084 64.68 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.432 0.084 72.456 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.224 0.084 64.248 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.792 0.084 63.816 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.36 0.084 63.384 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.084 62.952 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.496 0.084 62.52 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.064 0.084 62.088 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.632 0.084 61.656 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.2 0.084 61.224 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.768 0.084 60.792 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.336 0.084 60.36 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72 0.084 72.024 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.084 59.928 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.084 59.496 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.608 0.084 58.632 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.176 0.084 58.2 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.084 57.768 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.88 0.084 56.904 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.084 56.04 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.568 0.084 71.592 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.152 0.084 55.176 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.084 54.312 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.424 0.084 53.448 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.992 0.084 53.016 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.56 0.084 52.584 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.696 0.084 51.72 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.136 0.084 71.16 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.832 0.084 50.856 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.084 50.424 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.968 0.084 49.992 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.536 0.084 49.56 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.104 0.084 49.128 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.672 0.084 48.696 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.24 0.084 48.264 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.808 0.084 47.832 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.376 0.084 47.4 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.704 0.084 70.728 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.084 46.968 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.512 0.084 46.536 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.08 0.084 46.104 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.648 0.084 45.672 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.272 0.084 70.296 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.84 0.084 69.864 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.084 69.432 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.976 0.084 69 ;
    END
  END result_data[9]
  PIN result_hold
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.32 0.069 64.352 ;
    END
  END result_hold
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.768 0.069 64.8 ;
    END
  END result_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.216 0.069 65.248 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.664 0.069 65.696 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.592 0.084 74.616 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.16 0.084 74.184 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.728 0.084 73.752 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.296 0.084 73.32 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.272 0.084 16.296 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.704 0.084 16.728 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.136 0.084 17.16 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.568 0.084 17.592 ;
    END
  END scan_out[3]
  PIN status_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 66.112 0.069 66.144 ;
    END
  END status_idle
  PIN table_address[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.944 0.069 58.976 ;
    END
  END table_address[0]
  PIN table_address[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.392 0.069 59.424 ;
    END
  END table_address[1]
  PIN table_address[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.84 0.069 59.872 ;
    END
  END table_address[2]
  PIN table_address[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.288 0.069 60.32 ;
    END
  END table_address[3]
  PIN table_address[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.736 0.069 60.768 ;
    END
  END table_address[4]
  PIN table_address[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.184 0.069 61.216 ;
    END
  END table_address[5]
  PIN table_address[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.632 0.069 61.664 ;
    END
  END table_address[6]
  PIN table_address[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.08 0.069 62.112 ;
    END
  END table_address[7]
  PIN table_address[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.528 0.069 62.56 ;
    END
  END table_address[8]
  PIN table_address[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.976 0.069 63.008 ;
    END
  END table_address[9]
  PIN table_read
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 66.56 0.069 66.592 ;
    END
  END table_read
  PIN table_read_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18 0.084 18.024 ;
    END
  END table_read_data[0]
  PIN table_read_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.32 0.084 22.344 ;
    END
  END table_read_data[10]
  PIN table_read_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.752 0.084 22.776 ;
    END
  END table_read_data[11]
  PIN table_read_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.184 0.084 23.208 ;
    END
  END table_read_data[12]
  PIN table_read_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.616 0.084 23.64 ;
    END
  END table_read_data[13]
  PIN table_read_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.048 0.084 24.072 ;
    END
  END table_read_data[14]
  PIN table_read_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.48 0.084 24.504 ;
    END
  END table_read_data[15]
  PIN table_read_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.912 0.084 24.936 ;
    END
  END table_read_data[16]
  PIN table_read_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.344 0.084 25.368 ;
    END
  END table_read_data[17]
  PIN table_read_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.776 0.084 25.8 ;
    END
  END table_read_data[18]
  PIN table_read_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.208 0.084 26.232 ;
    END
  END table_read_data[19]
  PIN table_read_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.432 0.084 18.456 ;
    END
  END table_read_data[1]
  PIN table_read_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.64 0.084 26.664 ;
    END
  END table_read_data[20]
  PIN table_read_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.072 0.084 27.096 ;
    END
  END table_read_data[21]
  PIN table_read_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.504 0.084 27.528 ;
    END
  END table_read_data[22]
  PIN table_read_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.936 0.084 27.96 ;
    END
  END table_read_data[23]
  PIN table_read_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.368 0.084 28.392 ;
    END
  END table_read_data[24]
  PIN table_read_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.8 0.084 28.824 ;
    END
  END table_read_data[25]
  PIN table_read_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.232 0.084 29.256 ;
    END
  END table_read_data[26]
  PIN table_read_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.664 0.084 29.688 ;
    END
  END table_read_data[27]
  PIN table_read_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.096 0.084 30.12 ;
    END
  END table_read_data[28]
  PIN table_read_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.528 0.084 30.552 ;
    END
  END table_read_data[29]
  PIN table_read_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.864 0.084 18.888 ;
    END
  END table_read_data[2]
  PIN table_read_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.96 0.084 30.984 ;
    END
  END table_read_data[30]
  PIN table_read_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.392 0.084 31.416 ;
    END
  END table_read_data[31]
  PIN table_read_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.824 0.084 31.848 ;
    END
  END table_read_data[32]
  PIN table_read_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.256 0.084 32.28 ;
    END
  END table_read_data[33]
  PIN table_read_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.688 0.084 32.712 ;
    END
  END table_read_data[34]
  PIN table_read_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.12 0.084 33.144 ;
    END
  END table_read_data[35]
  PIN table_read_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.552 0.084 33.576 ;
    END
  END table_read_data[36]
  PIN table_read_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.984 0.084 34.008 ;
    END
  END table_read_data[37]
  PIN table_read_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.416 0.084 34.44 ;
    END
  END table_read_data[38]
  PIN table_read_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.848 0.084 34.872 ;
    END
  END table_read_data[39]
  PIN table_read_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.296 0.084 19.32 ;
    END
  END table_read_data[3]
  PIN table_read_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.28 0.084 35.304 ;
    END
  END table_read_data[40]
  PIN table_read_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.712 0.084 35.736 ;
    END
  END table_read_data[41]
  PIN table_read_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.144 0.084 36.168 ;
    END
  END table_read_data[42]
  PIN table_read_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.576 0.084 36.6 ;
    END
  END table_read_data[43]
  PIN table_read_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.008 0.084 37.032 ;
    END
  END table_read_data[44]
  PIN table_read_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.44 0.084 37.464 ;
    END
  END table_read_data[45]
  PIN table_read_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.872 0.084 37.896 ;
    END
  END table_read_data[46]
  PIN table_read_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.304 0.084 38.328 ;
    END
  END table_read_data[47]
  PIN table_read_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.736 0.084 38.76 ;
    END
  END table_read_data[48]
  PIN table_read_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.168 0.084 39.192 ;
    END
  END table_read_data[49]
  PIN table_read_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.728 0.084 19.752 ;
    END
  END table_read_data[4]
  PIN table_read_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.6 0.084 39.624 ;
    END
  END table_read_data[50]
  PIN table_read_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.032 0.084 40.056 ;
    END
  END table_read_data[51]
  PIN table_read_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.464 0.084 40.488 ;
    END
  END table_read_data[52]
  PIN table_read_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.896 0.084 40.92 ;
    END
  END table_read_data[53]
  PIN table_read_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.328 0.084 41.352 ;
    END
  END table_read_data[54]
  PIN table_read_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.76 0.084 41.784 ;
    END
  END table_read_data[55]
  PIN table_read_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.192 0.084 42.216 ;
    END
  END table_read_data[56]
  PIN table_read_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.624 0.084 42.648 ;
    END
  END table_read_data[57]
  PIN table_read_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.056 0.084 43.08 ;
    END
  END table_read_data[58]
  PIN table_read_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.084 43.512 ;
    END
  END table_read_data[59]
  PIN table_read_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.16 0.084 20.184 ;
    END
  END table_read_data[5]
  PIN table_read_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.92 0.084 43.944 ;
    END
  END table_read_data[60]
  PIN table_read_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.352 0.084 44.376 ;
    END
  END table_read_data[61]
  PIN table_read_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.784 0.084 44.808 ;
    END
  END table_read_data[62]
  PIN table_read_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.216 0.084 45.24 ;
    END
  END table_read_data[63]
  PIN table_read_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.592 0.084 20.616 ;
    END
  END table_read_data[6]
  PIN table_read_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.024 0.084 21.048 ;
    END
  END table_read_data[7]
  PIN table_read_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.456 0.084 21.48 ;
    END
  END table_read_data[8]
  PIN table_read_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.888 0.084 21.912 ;
    END
  END table_read_data[9]
  PIN table_read_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 67.008 0.069 67.04 ;
    END
  END table_read_valid
  PIN table_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 67.456 0.069 67.488 ;
    END
  END table_write
  PIN table_write_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.496 0.069 58.528 ;
    END
  END table_write_data[0]
  PIN table_write_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.016 0.069 54.048 ;
    END
  END table_write_data[10]
  PIN table_write_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 53.568 0.069 53.6 ;
    END
  END table_write_data[11]
  PIN table_write_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 53.12 0.069 53.152 ;
    END
  END table_write_data[12]
  PIN table_write_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.672 0.069 52.704 ;
    END
  END table_write_data[13]
  PIN table_write_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.224 0.069 52.256 ;
    END
  END table_write_data[14]
  PIN table_write_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.776 0.069 51.808 ;
    END
  END table_write_data[15]
  PIN table_write_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.328 0.069 51.36 ;
    END
  END table_write_data[16]
  PIN table_write_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.88 0.069 50.912 ;
    END
  END table_write_data[17]
  PIN table_write_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.432 0.069 50.464 ;
    END
  END table_write_data[18]
  PIN table_write_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.984 0.069 50.016 ;
    END
  END table_write_data[19]
  PIN table_write_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.048 0.069 58.08 ;
    END
  END table_write_data[1]
  PIN table_write_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.536 0.069 49.568 ;
    END
  END table_write_data[20]
  PIN table_write_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.088 0.069 49.12 ;
    END
  END table_write_data[21]
  PIN table_write_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.64 0.069 48.672 ;
    END
  END table_write_data[22]
  PIN table_write_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.192 0.069 48.224 ;
    END
  END table_write_data[23]
  PIN table_write_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.744 0.069 47.776 ;
    END
  END table_write_data[24]
  PIN table_write_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.296 0.069 47.328 ;
    END
  END table_write_data[25]
  PIN table_write_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.848 0.069 46.88 ;
    END
  END table_write_data[26]
  PIN table_write_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.4 0.069 46.432 ;
    END
  END table_write_data[27]
  PIN table_write_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.952 0.069 45.984 ;
    END
  END table_write_data[28]
  PIN table_write_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.504 0.069 45.536 ;
    END
  END table_write_data[29]
  PIN table_write_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.6 0.069 57.632 ;
    END
  END table_write_data[2]
  PIN table_write_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.056 0.069 45.088 ;
    END
  END table_write_data[30]
  PIN table_write_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.608 0.069 44.64 ;
    END
  END table_write_data[31]
  PIN table_write_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.16 0.069 44.192 ;
    END
  END table_write_data[32]
  PIN table_write_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.712 0.069 43.744 ;
    END
  END table_write_data[33]
  PIN table_write_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.264 0.069 43.296 ;
    END
  END table_write_data[34]
  PIN table_write_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.816 0.069 42.848 ;
    END
  END table_write_data[35]
  PIN table_write_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.368 0.069 42.4 ;
    END
  END table_write_data[36]
  PIN table_write_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 41.92 0.069 41.952 ;
    END
  END table_write_data[37]
  PIN table_write_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 41.472 0.069 41.504 ;
    END
  END table_write_data[38]
  PIN table_write_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 41.024 0.069 41.056 ;
    END
  END table_write_data[39]
  PIN table_write_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.152 0.069 57.184 ;
    END
  END table_write_data[3]
  PIN table_write_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 40.576 0.069 40.608 ;
    END
  END table_write_data[40]
  PIN table_write_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 40.128 0.069 40.16 ;
    END
  END table_write_data[41]
  PIN table_write_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.68 0.069 39.712 ;
    END
  END table_write_data[42]
  PIN table_write_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.232 0.069 39.264 ;
    END
  END table_write_data[43]
  PIN table_write_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 38.784 0.069 38.816 ;
    END
  END table_write_data[44]
  PIN table_write_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 38.336 0.069 38.368 ;
    END
  END table_write_data[45]
  PIN table_write_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 37.888 0.069 37.92 ;
    END
  END table_write_data[46]
  PIN table_write_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 37.44 0.069 37.472 ;
    END
  END table_write_data[47]
  PIN table_write_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 36.992 0.069 37.024 ;
    END
  END table_write_data[48]
  PIN table_write_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 36.544 0.069 36.576 ;
    END
  END table_write_data[49]
  PIN table_write_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.704 0.069 56.736 ;
    END
  END table_write_data[4]
  PIN table_write_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 36.096 0.069 36.128 ;
    END
  END table_write_data[50]
  PIN table_write_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 35.648 0.069 35.68 ;
    END
  END table_write_data[51]
  PIN table_write_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 35.2 0.069 35.232 ;
    END
  END table_write_data[52]
  PIN table_write_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 34.752 0.069 34.784 ;
    END
  END table_write_data[53]
  PIN table_write_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 34.304 0.069 34.336 ;
    END
  END table_write_data[54]
  PIN table_write_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 33.856 0.069 33.888 ;
    END
  END table_write_data[55]
  PIN table_write_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 33.408 0.069 33.44 ;
    END
  END table_write_data[56]
  PIN table_write_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 32.96 0.069 32.992 ;
    END
  END table_write_data[57]
  PIN table_write_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 32.512 0.069 32.544 ;
    END
  END table_write_data[58]
  PIN table_write_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 32.064 0.069 32.096 ;
    END
  END table_write_data[59]
  PIN table_write_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.256 0.069 56.288 ;
    END
  END table_write_data[5]
  PIN table_write_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 31.616 0.069 31.648 ;
    END
  END table_write_data[60]
  PIN table_write_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 31.168 0.069 31.2 ;
    END
  END table_write_data[61]
  PIN table_write_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 30.72 0.069 30.752 ;
    END
  END table_write_data[62]
  PIN table_write_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 30.272 0.069 30.304 ;
    END
  END table_write_data[63]
  PIN table_write_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.808 0.069 55.84 ;
    END
  END table_write_data[6]
  PIN table_write_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.36 0.069 55.392 ;
    END
  END table_write_data[7]
  PIN table_write_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.912 0.069 54.944 ;
    END
  END table_write_data[8]
  PIN table_write_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.464 0.069 54.496 ;
    END
  END table_write_data[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.084 2.04 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 77.433 157.464 77.721 ;
        RECT  1.08 74.733 157.464 75.021 ;
        RECT  1.08 72.033 157.464 72.321 ;
        RECT  1.08 69.333 157.464 69.621 ;
        RECT  1.08 66.633 157.464 66.921 ;
        RECT  1.08 63.933 157.464 64.221 ;
        RECT  1.08 61.233 157.464 61.521 ;
        RECT  1.08 58.533 157.464 58.821 ;
        RECT  1.08 55.833 157.464 56.121 ;
        RECT  1.08 53.133 157.464 53.421 ;
        RECT  1.08 50.433 157.464 50.721 ;
        RECT  1.08 47.733 157.464 48.021 ;
        RECT  1.08 45.033 157.464 45.321 ;
        RECT  1.08 42.333 157.464 42.621 ;
        RECT  1.08 39.633 157.464 39.921 ;
        RECT  1.08 36.933 157.464 37.221 ;
        RECT  1.08 34.233 157.464 34.521 ;
        RECT  1.08 31.533 157.464 31.821 ;
        RECT  1.08 28.833 157.464 29.121 ;
        RECT  1.08 26.133 157.464 26.421 ;
        RECT  1.08 23.433 157.464 23.721 ;
        RECT  1.08 20.733 157.464 21.021 ;
        RECT  1.08 18.033 157.464 18.321 ;
        RECT  1.08 15.333 157.464 15.621 ;
        RECT  1.08 12.633 157.464 12.921 ;
        RECT  1.08 9.933 157.464 10.221 ;
        RECT  1.08 7.233 157.464 7.521 ;
        RECT  1.08 4.533 157.464 4.821 ;
        RECT  1.08 1.833 157.464 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 77.049 157.464 77.337 ;
        RECT  1.08 74.349 157.464 74.637 ;
        RECT  1.08 71.649 157.464 71.937 ;
        RECT  1.08 68.949 157.464 69.237 ;
        RECT  1.08 66.249 157.464 66.537 ;
        RECT  1.08 63.549 157.464 63.837 ;
        RECT  1.08 60.849 157.464 61.137 ;
        RECT  1.08 58.149 157.464 58.437 ;
        RECT  1.08 55.449 157.464 55.737 ;
        RECT  1.08 52.749 157.464 53.037 ;
        RECT  1.08 50.049 157.464 50.337 ;
        RECT  1.08 47.349 157.464 47.637 ;
        RECT  1.08 44.649 157.464 44.937 ;
        RECT  1.08 41.949 157.464 42.237 ;
        RECT  1.08 39.249 157.464 39.537 ;
        RECT  1.08 36.549 157.464 36.837 ;
        RECT  1.08 33.849 157.464 34.137 ;
        RECT  1.08 31.149 157.464 31.437 ;
        RECT  1.08 28.449 157.464 28.737 ;
        RECT  1.08 25.749 157.464 26.037 ;
        RECT  1.08 23.049 157.464 23.337 ;
        RECT  1.08 20.349 157.464 20.637 ;
        RECT  1.08 17.649 157.464 17.937 ;
        RECT  1.08 14.949 157.464 15.237 ;
        RECT  1.08 12.249 157.464 12.537 ;
        RECT  1.08 9.549 157.464 9.837 ;
        RECT  1.08 6.849 157.464 7.137 ;
        RECT  1.08 4.149 157.464 4.437 ;
        RECT  1.08 1.449 157.464 1.737 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 158.544 79.11 ;
    LAYER LVTP ;
     RECT  0 0 158.544 79.11 ;
    LAYER SLVTN ;
     RECT  0 0 158.544 79.11 ;
    LAYER SLVTP ;
     RECT  0 0 158.544 79.11 ;
    LAYER M1 ;
     RECT  0 0 158.544 79.11 ;
    LAYER M2 ;
     RECT  0 0 158.544 79.11 ;
    LAYER M3 ;
     RECT  0 0 158.544 79.11 ;
    LAYER M4 ;
     RECT  0 0 158.544 79.11 ;
    LAYER M5 ;
     RECT  0 0 158.544 79.11 ;
    LAYER M6 ;
     RECT  0 0 158.544 79.11 ;
  END
END ess_partition
END LIBRARY
