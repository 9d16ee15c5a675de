# rb_slice ECO

error "eco: no ECO is defined for this database"
