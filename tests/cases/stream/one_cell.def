# one inverter of the cell library, for the stream cases of flow/layout.mk (make stream-cases)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN one_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4600 5440 ) ;
COMPONENTS 1 ;
    - u_inv sky130_fd_sc_hd__inv_1 + PLACED ( 1380 0 ) N ;
END COMPONENTS
END DESIGN
