VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oduxc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 970000 242000 ) ;
COMPONENTS 6 ;
    - u_port0 oduxc_port + FIXED ( 9504 5184 ) N ;
    - u_port1 oduxc_port + FIXED ( 163296 5184 ) N ;
    - u_port2 oduxc_port + FIXED ( 317088 5184 ) N ;
    - u_port3 oduxc_port + FIXED ( 475902 5184 ) N ;
    - u_port4 oduxc_port + FIXED ( 629694 5184 ) N ;
    - u_port5 oduxc_port + FIXED ( 783486 5184 ) N ;
END COMPONENTS
END DESIGN
