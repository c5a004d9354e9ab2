VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
REGIONS 1 ;
    - logic_region ( 32720 4000 ) ( 52720 46000 ) ;
END REGIONS
COMPONENTS 3 ;
    - left fakeram7_256x32 + FIXED ( 1000 4000 ) N ;
    - middle fakeram7_256x32 + FIXED ( 24360 4000 ) N ;
    - right fakeram7_256x32 + FIXED ( 52720 4000 ) N ;
END COMPONENTS
END DESIGN
