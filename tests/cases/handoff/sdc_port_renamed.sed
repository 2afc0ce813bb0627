s/\[get_ports {hdr_in\[5\]}\]/[get_ports {hdr_in[576]}]/
