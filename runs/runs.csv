run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,date,record
grid-vss,floorplan (power grid),,,,,,,none,2026-12-23,2026-12-23-grid-vss.rst
bank-row-centre,place,-0.082,-0.972,-0.010,0 (932 over adjusted),,15098,none,2026-12-23,2026-12-23-bank-orientation.rst
bank-row-paired,place,0.033,0.000,-0.010,0 (359 over adjusted),,14451,none,2026-12-23,2026-12-23-bank-orientation.rst
