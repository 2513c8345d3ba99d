`timescale 1ns / 1ps

interface smu_tb_if (
  input logic clk_core,
  input logic strobe
);

  logic rst_core_n;
  logic rst_media_n;
  logic rst_host_n;

endinterface
