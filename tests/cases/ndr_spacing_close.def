VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ndr_spacing_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 6000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 1 ;
    - pin_cell BUFx2_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
END COMPONENTS
NETS 4 ;
    - clk_trunk + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 1000 1000 ) ( * 5000 )
      NEW M3 ( 1000 5000 ) VIA34
      NEW M4 ( 1000 5000 ) ( 3000 * )
      NEW M1 ( 2991 1000 ) ( * 1500 ) ;
    - near_signal + USE SIGNAL
      + ROUTED M3 ( 1038 2000 ) ( * 4000 ) ;
    - spaced_signal + USE SIGNAL
      + ROUTED M3 ( 946 2000 ) ( * 4000 )
      NEW M4 ( 1500 5072 ) ( 2500 * ) ;
    - pin_signal ( pin_cell A ) + USE SIGNAL
      + ROUTED M1 ( 3027 1135 ) VIA12 ;
END NETS
END DESIGN
