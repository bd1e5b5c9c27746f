VERSION 5.8 ;
DESIGN jarvis_glrt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
