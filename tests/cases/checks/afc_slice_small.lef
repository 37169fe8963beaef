# Slice abstract of the small top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO afc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN afc_slice 0 0 ;
  SIZE 10 BY 10 ;
  SYMMETRY X Y ;
END afc_slice

END LIBRARY
