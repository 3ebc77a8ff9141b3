export ADDITIONAL_LEFS = $(KIT)/lef/fakeram7_64x28.lef $(KIT)/lef/fakeram7_64x256.lef
