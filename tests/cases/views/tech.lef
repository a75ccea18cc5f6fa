# ----------------------------------------------------------------------------
# tech.lef : layers and vias of the small abstract case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M2
LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M3
LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M4
LAYER M5
  TYPE ROUTING ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M5
LAYER M6
  TYPE ROUTING ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6
LAYER V6
  TYPE CUT ;
END V6
LAYER M7
  TYPE ROUTING ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7
LAYER M8
  TYPE ROUTING ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M8
LAYER M9
  TYPE ROUTING ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M9

VIA VIA67 Default
  LAYER M6 ;
 RECT -0.027 -0.016 0.027 0.016 ;
  LAYER M7 ;
 RECT -0.016 -0.027 0.016 0.027 ;
  LAYER V6 ;
 RECT -0.016 -0.016 0.016 0.016 ;
END VIA67

END LIBRARY
