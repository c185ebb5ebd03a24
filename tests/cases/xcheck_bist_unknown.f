+unknown=mbist_en
