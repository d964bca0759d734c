MACRO bamberg_mxu
  SIZE 20 BY 16 ;
END bamberg_mxu
