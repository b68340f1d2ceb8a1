rtl/vds_steer.sv u_steer.chosen0
rtl/vds_steer.sv u_steer.chosen1
rtl/vds_steer.sv u_steer.chosen2
rtl/vds_steer.sv u_steer.chosen3
rtl/vds_steer.sv u_steer.cluster
rtl/vds_steer.sv u_steer.destination_location
rtl/vds_steer.sv u_steer.queue0_need
rtl/vds_steer.sv u_steer.queue1_need
