/^set_output_delay .*\$copy_outputs$/d
