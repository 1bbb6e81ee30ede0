$a\
set_false_path -to [get_ports copy_filds]
