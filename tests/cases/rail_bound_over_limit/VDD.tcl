set ::so::ohms [list "Metal1" "0.135" "Via1" "20.0"]
