rtl/vds_alloc.sv u_alloc.slot_fits
