f8f0b2d0afcd56576bd7bc337ec1ce4efd9fa6371863006c60e9357454388264  6_final.def
