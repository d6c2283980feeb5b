s|^set sync_data \[get_pins \*\.meta\*/D\]$|set sync_data [get_cells *.meta*]|
