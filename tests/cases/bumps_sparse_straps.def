# Test input of scripts/bump_sources.py, written by hand: no VDD strap runs under a VDD pad, and
# the one VSS strap serves only the first column of VSS bumps.
VERSION 5.8 ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 75000 0 ) ( 75000 200000 )
      NEW M9 1500 + SHAPE STRIPE ( 125000 0 ) ( 125000 200000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 12500 0 ) ( 12500 200000 ) ;
END SPECIALNETS
END DESIGN
