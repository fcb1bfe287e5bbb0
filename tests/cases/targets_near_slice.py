#!/usr/bin/env python3
"""Print a slice DEF at 50% utilization: inside 52 +- 3 but outside 52 +- 1."""

CELLS = 50
ROW_WIDTH = 10800
CELL_STEP = 216

print("VERSION 5.8 ;")
print('DIVIDERCHAR "/" ;')
print('BUSBITCHARS "[]" ;')
print("DESIGN qpc_slice ;")
print("UNITS DISTANCE MICRONS 1000 ;")
print(f"DIEAREA ( 0 0 ) ( {ROW_WIDTH} 540 ) ;")
print(f"ROW ROW_0 asap7sc7p5t 0 0 N DO {ROW_WIDTH // 54} BY 1 STEP 54 0 ;")
print(f"ROW ROW_1 asap7sc7p5t 0 270 FS DO {ROW_WIDTH // 54} BY 1 STEP 54 0 ;")
print(f"COMPONENTS {CELLS} ;")
for index in range(CELLS):
    x = (index * CELL_STEP) % ROW_WIDTH
    y = 270 * ((index * CELL_STEP) // ROW_WIDTH)
    orient = "N" if y == 0 else "FS"
    print(f"    - u_cell_{index} INVx2_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;")
print("END COMPONENTS")
print("END DESIGN")
