s/area(d) > 0.16 ? 1 : 0/0/
s/{ var =>/{ "d" => diode, var =>/
s/area(#{var})/area(d) > 0.16 ? 0 : &/
