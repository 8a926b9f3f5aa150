# behind the built tree a copied register would hang unbuffered on its leaf, so repair copies none
set_opt_config -copy_registers off
