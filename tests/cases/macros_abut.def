VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macros_abut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 88000 ) ;
COMPONENTS 2 ;
    - lower fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - upper fakeram_256x64 + FIXED ( 2000 44000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( lower VDD ) ( upper VDD ) + USE POWER ;
    - VSS ( lower VSS ) ( upper VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
