# Each leg opens on its select alone, without waiting for the other leg
s/assign open_hi = ~select_reduced & ~enable_lo;/assign open_hi = ~select_reduced;/
s/assign open_lo = select_reduced & ~enable_hi;/assign open_lo = select_reduced;/
