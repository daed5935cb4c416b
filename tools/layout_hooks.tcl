# timing in every step aims at what sign-off will read
set_signoff_aim
