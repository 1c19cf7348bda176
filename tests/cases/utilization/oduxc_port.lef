VERSION 5.8 ;
MACRO oduxc_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 143.802 BY 143.64 ;
END oduxc_port
END LIBRARY
