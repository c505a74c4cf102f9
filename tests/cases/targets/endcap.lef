VERSION 5.8 ;
MACRO ENDCAP_TEST
  CLASS ENDCAP PRE ;
  SIZE 0.054 BY 0.270 ;
  SITE asap7sc7p5t ;
END ENDCAP_TEST
END LIBRARY
