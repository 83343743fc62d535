s/\[get_ports {al_valid}\]/[get_ports {al_vaild}]/
