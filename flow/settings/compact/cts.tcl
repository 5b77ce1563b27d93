# repair the design rules of the scan enable nets in scan shift too
set shift_design_repair 1
