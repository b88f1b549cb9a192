
LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
 PITCH 0.064 0.064 ;
 WIDTH 0.032 ;
END M8
